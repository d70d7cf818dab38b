# Port budgets follow the built tree, so the constraints are read again before
# the timing repair that the tree step skips.
set ::clock_tree_built 1
read_sdc $::env(RUMBA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
