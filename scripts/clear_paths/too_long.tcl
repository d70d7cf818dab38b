# 10 pF on the source register's reset net, several nanoseconds more to the clear pin
set_load 10.0 [get_nets reset_buffered]
