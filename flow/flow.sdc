set flow_test_pins_free 1
source $::env(RUMBA_FUNC_SDC)
