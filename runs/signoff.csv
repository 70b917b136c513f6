name,figure,value
pwc,bench_cycles_per_prg,313
pwc,cell_area_um2,6570.78
pwc,core_area_um2,15895.4
pwc,die_area_um2,16456.3
pwc,die_aspect,1.49948
pwc,excepted_endpoints,186
pwc,exceptions,9
pwc,hold_slack_ns,0.005157
pwc,max_delays_ns,3.443
pwc,period_ns,0.943
pwc,power_mw,33.4915
pwc,setup_slack_ns,0.000555
pwc,synth_cells,42587
pwc,timed_endpoints,25533
pwc,wire_length_um,223138
