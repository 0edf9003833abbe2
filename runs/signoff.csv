name,figure,value
rcb_bank,bench_cycles,68777
rcb_bank,bench_drain_latency_max_cycles,9
rcb_bank,bench_drain_latency_min_cycles,9
rcb_bank,bench_positions_per_cycle,4
rcb_bank,cell_area_um2,3547.01
rcb_bank,core_area_um2,18289.2
rcb_bank,die_area_um2,18881.7
rcb_bank,excepted_endpoints,0
rcb_bank,exceptions,2
rcb_bank,hold_slack_ns,0.010872
rcb_bank,period_ns,1.25
rcb_bank,power_mw,31.0704
rcb_bank,setup_slack_ns,0.033153
rcb_bank,synth_cells,21820
rcb_bank,timed_endpoints,19025
rcb_bank,wire_length_um,159102
