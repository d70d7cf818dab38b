# The repair buffers of placement join the supplies here, because the flow
# connects new cells only at its final step.
global_connect
