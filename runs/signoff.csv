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
pwc20,bench_cycles_per_prg,313
pwc20,cell_area_um2,6619.23
pwc20,core_area_um2,15478.5
pwc20,die_area_um2,16032.1
pwc20,die_aspect,1.49922
pwc20,excepted_endpoints,166
pwc20,exceptions,9
pwc20,hold_slack_ns,0.001123
pwc20,max_delays_ns,3.443
pwc20,period_ns,0.943
pwc20,power_mw,33.7936
pwc20,setup_slack_ns,0.017973
pwc20,synth_cells,42698
pwc20,timed_endpoints,25703
pwc20,wire_length_um,225687
pwc_eco12,bench_cycles_per_prg,313
pwc_eco12,cell_area_um2,6570.8
pwc_eco12,core_area_um2,15895.4
pwc_eco12,die_area_um2,16456.3
pwc_eco12,die_aspect,1.49948
pwc_eco12,excepted_endpoints,186
pwc_eco12,exceptions,9
pwc_eco12,hold_slack_ns,0.005107
pwc_eco12,max_delays_ns,3.443
pwc_eco12,period_ns,0.943
pwc_eco12,power_mw,33.4914
pwc_eco12,setup_slack_ns,0.012636
pwc_eco12,synth_cells,42587
pwc_eco12,timed_endpoints,25533
pwc_eco12,wire_length_um,223105
