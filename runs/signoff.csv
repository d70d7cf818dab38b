name,figure,value
rumba_rx,bench_line_cycles,2666
rumba_rx,cell_area_um2,492379
rumba_rx,core_area_um2,5.70942e+06
rumba_rx,die_area_um2,9.61e+06
rumba_rx,excepted_endpoints,330
rumba_rx,exceptions,18
rumba_rx,hold_slack_ns,0.03113
rumba_rx,max_delays_ns,15.326
rumba_rx,period_ns,33.333
rumba_rx,setup_slack_ns,0.727303
rumba_rx,synth_cells,16908
rumba_rx,timed_endpoints,37790
rumba_rx,wire_length_um,1.54361e+06
