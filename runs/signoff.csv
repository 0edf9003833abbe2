name,figure,value
rcb_bank,cell_area_um2,3538.06
rcb_bank,core_area_um2,18289.2
rcb_bank,die_area_um2,18881.7
rcb_bank,excepted_endpoints,0
rcb_bank,exceptions,2
rcb_bank,hold_slack_ns,0.010961
rcb_bank,period_ns,1.25
rcb_bank,power_mw,32.4432
rcb_bank,setup_slack_ns,0.050322
rcb_bank,synth_cells,21820
rcb_bank,timed_endpoints,19025
rcb_bank,wire_length_um,163590
rcb_bank_1000,cell_area_um2,3533.16
rcb_bank_1000,core_area_um2,18289.2
rcb_bank_1000,die_area_um2,18881.7
rcb_bank_1000,excepted_endpoints,0
rcb_bank_1000,exceptions,2
rcb_bank_1000,hold_slack_ns,0.011263
rcb_bank_1000,logic_power_mw,4.13246
rcb_bank_1000,period_ns,1
rcb_bank_1000,power_mw,39.8327
rcb_bank_1000,setup_slack_ns,0.037419
rcb_bank_1000,synth_cells,21255
rcb_bank_1000,timed_endpoints,19334
rcb_bank_1000,wire_length_um,163777
rcb_bank_900,cell_area_um2,3536.32
rcb_bank_900,core_area_um2,18289.2
rcb_bank_900,die_area_um2,18881.7
rcb_bank_900,excepted_endpoints,0
rcb_bank_900,exceptions,2
rcb_bank_900,hold_slack_ns,0.010542
rcb_bank_900,period_ns,1.111
rcb_bank_900,power_mw,36.4065
rcb_bank_900,setup_slack_ns,0.054939
rcb_bank_900,synth_cells,21419
rcb_bank_900,timed_endpoints,19025
rcb_bank_900,wire_length_um,164609
rcb_bank_lp,cell_area_um2,3411.05
rcb_bank_lp,core_area_um2,18289.2
rcb_bank_lp,die_area_um2,18881.7
rcb_bank_lp,excepted_endpoints,0
rcb_bank_lp,exceptions,2
rcb_bank_lp,hold_slack_ns,0.01155
rcb_bank_lp,logic_power_mw,3.20646
rcb_bank_lp,period_ns,1.25
rcb_bank_lp,power_mw,31.9203
rcb_bank_lp,setup_slack_ns,0.063967
rcb_bank_lp,synth_cells,20717
rcb_bank_lp,timed_endpoints,19334
rcb_bank_lp,wire_length_um,154405
rcb_bank_narrow,cell_area_um2,3437.64
rcb_bank_narrow,core_area_um2,17953.2
rcb_bank_narrow,die_area_um2,18545.8
rcb_bank_narrow,excepted_endpoints,0
rcb_bank_narrow,exceptions,2
rcb_bank_narrow,hold_slack_ns,0.01039
rcb_bank_narrow,logic_power_mw,3.27995
rcb_bank_narrow,period_ns,1.25
rcb_bank_narrow,power_mw,32.0011
rcb_bank_narrow,setup_slack_ns,0.050194
rcb_bank_narrow,synth_cells,20717
rcb_bank_narrow,timed_endpoints,19334
rcb_bank_narrow,wire_length_um,156659
rcb_bank_spare,cell_area_um2,3457.08
rcb_bank_spare,core_area_um2,18289.2
rcb_bank_spare,die_area_um2,18881.7
rcb_bank_spare,excepted_endpoints,0
rcb_bank_spare,exceptions,2
rcb_bank_spare,hold_slack_ns,0.01146
rcb_bank_spare,logic_power_mw,3.31664
rcb_bank_spare,period_ns,1.25
rcb_bank_spare,power_mw,32.0304
rcb_bank_spare,setup_slack_ns,0.083834
rcb_bank_spare,synth_cells,20717
rcb_bank_spare,timed_endpoints,19334
rcb_bank_spare,wire_length_um,156078
rcb_bank_sram256,cell_area_um2,3460.07
rcb_bank_sram256,core_area_um2,18289.2
rcb_bank_sram256,die_area_um2,18881.7
rcb_bank_sram256,excepted_endpoints,0
rcb_bank_sram256,exceptions,2
rcb_bank_sram256,hold_slack_ns,0.006133
rcb_bank_sram256,logic_power_mw,3.247
rcb_bank_sram256,period_ns,1.25
rcb_bank_sram256,power_mw,27.3935
rcb_bank_sram256,setup_slack_ns,0.059013
rcb_bank_sram256,synth_cells,20696
rcb_bank_sram256,timed_endpoints,19211
rcb_bank_sram256,wire_length_um,154632
rcb_top,bench_cycles,68777
rcb_top,bench_drain_latency_max_cycles,9
rcb_top,bench_drain_latency_min_cycles,9
rcb_top,bench_positions_per_cycle,4
rcb_top,cell_area_um2,1896.39
rcb_top,core_area_um2,100790
rcb_top,die_area_um2,102199
rcb_top,drain_latency_spread_cycles,0
rcb_top,excepted_endpoints,1962
rcb_top,exceptions,15
rcb_top,hold_slack_ns,0.014782
rcb_top,max_delays_ns,11.25
rcb_top,period_ns,1.25
rcb_top,power_mw,145.362
rcb_top,setup_slack_ns,0.152576
rcb_top,synth_cells,9522
rcb_top,timed_endpoints,16137
rcb_top,wire_length_um,283145
rcb_top_1000,bench_cycles,70691
rcb_top_1000,bench_drain_latency_max_cycles,9
rcb_top_1000,bench_drain_latency_min_cycles,9
rcb_top_1000,bench_positions_per_cycle,4
rcb_top_1000,cell_area_um2,1980.91
rcb_top_1000,core_area_um2,100790
rcb_top_1000,die_area_um2,102199
rcb_top_1000,drain_latency_spread_cycles,0
rcb_top_1000,excepted_endpoints,2126
rcb_top_1000,exceptions,16
rcb_top_1000,hold_slack_ns,0.01189
rcb_top_1000,logic_power_mw,5.80726
rcb_top_1000,max_delays_ns,13.5
rcb_top_1000,period_ns,1
rcb_top_1000,power_mw,178.279
rcb_top_1000,setup_slack_ns,0.043817
rcb_top_1000,synth_cells,9051
rcb_top_1000,timed_endpoints,16405
rcb_top_1000,wire_length_um,296430
rcb_top_900,bench_cycles,69481
rcb_top_900,bench_drain_latency_max_cycles,9
rcb_top_900,bench_drain_latency_min_cycles,9
rcb_top_900,bench_positions_per_cycle,4
rcb_top_900,cell_area_um2,1978.91
rcb_top_900,core_area_um2,100790
rcb_top_900,die_area_um2,102199
rcb_top_900,drain_latency_spread_cycles,0
rcb_top_900,excepted_endpoints,2036
rcb_top_900,exceptions,15
rcb_top_900,hold_slack_ns,0.014981
rcb_top_900,max_delays_ns,11.111
rcb_top_900,period_ns,1.111
rcb_top_900,power_mw,163.33
rcb_top_900,setup_slack_ns,0.053018
rcb_top_900,synth_cells,9455
rcb_top_900,timed_endpoints,16322
rcb_top_900,wire_length_um,290690
rcb_top_abort,bench_cycles,68857
rcb_top_abort,bench_drain_latency_max_cycles,9
rcb_top_abort,bench_drain_latency_min_cycles,9
rcb_top_abort,bench_positions_per_cycle,4
rcb_top_abort,cell_area_um2,1982.43
rcb_top_abort,core_area_um2,100790
rcb_top_abort,die_area_um2,102199
rcb_top_abort,drain_latency_spread_cycles,0
rcb_top_abort,excepted_endpoints,2046
rcb_top_abort,exceptions,15
rcb_top_abort,hold_slack_ns,0.013507
rcb_top_abort,logic_power_mw,4.51305
rcb_top_abort,max_delays_ns,11.25
rcb_top_abort,period_ns,1.25
rcb_top_abort,power_mw,143.199
rcb_top_abort,setup_slack_ns,0.101518
rcb_top_abort,synth_cells,9063
rcb_top_abort,timed_endpoints,16405
rcb_top_abort,wire_length_um,280650
rcb_top_floor,bench_cycles,68857
rcb_top_floor,bench_drain_latency_max_cycles,9
rcb_top_floor,bench_drain_latency_min_cycles,9
rcb_top_floor,bench_positions_per_cycle,4
rcb_top_floor,cell_area_um2,1922.29
rcb_top_floor,core_area_um2,100790
rcb_top_floor,die_area_um2,102199
rcb_top_floor,drain_latency_spread_cycles,0
rcb_top_floor,excepted_endpoints,2036
rcb_top_floor,exceptions,15
rcb_top_floor,hold_slack_ns,0.009644
rcb_top_floor,max_delays_ns,11.25
rcb_top_floor,period_ns,1.25
rcb_top_floor,power_mw,145.407
rcb_top_floor,setup_slack_ns,0.153115
rcb_top_floor,synth_cells,9653
rcb_top_floor,timed_endpoints,16322
rcb_top_floor,wire_length_um,284831
rcb_top_lp,bench_cycles,68857
rcb_top_lp,bench_drain_latency_max_cycles,9
rcb_top_lp,bench_drain_latency_min_cycles,9
rcb_top_lp,bench_positions_per_cycle,4
rcb_top_lp,cell_area_um2,1927.27
rcb_top_lp,core_area_um2,100790
rcb_top_lp,die_area_um2,102199
rcb_top_lp,drain_latency_spread_cycles,0
rcb_top_lp,excepted_endpoints,2040
rcb_top_lp,exceptions,15
rcb_top_lp,hold_slack_ns,0.013091
rcb_top_lp,logic_power_mw,4.47726
rcb_top_lp,max_delays_ns,11.25
rcb_top_lp,period_ns,1.25
rcb_top_lp,power_mw,142.723
rcb_top_lp,setup_slack_ns,0.165253
rcb_top_lp,synth_cells,9048
rcb_top_lp,timed_endpoints,16400
rcb_top_lp,wire_length_um,280163
rcb_top_narrow,bench_cycles,68857
rcb_top_narrow,bench_drain_latency_max_cycles,9
rcb_top_narrow,bench_drain_latency_min_cycles,9
rcb_top_narrow,bench_positions_per_cycle,4
rcb_top_narrow,cell_area_um2,1969.66
rcb_top_narrow,core_area_um2,98040.4
rcb_top_narrow,die_area_um2,99451
rcb_top_narrow,die_aspect,1.22473
rcb_top_narrow,drain_latency_spread_cycles,0
rcb_top_narrow,excepted_endpoints,2046
rcb_top_narrow,exceptions,15
rcb_top_narrow,hold_slack_ns,0.015776
rcb_top_narrow,logic_power_mw,4.52518
rcb_top_narrow,max_delays_ns,11.25
rcb_top_narrow,period_ns,1.25
rcb_top_narrow,power_mw,143.094
rcb_top_narrow,setup_slack_ns,0.06487
rcb_top_narrow,synth_cells,9063
rcb_top_narrow,timed_endpoints,16405
rcb_top_narrow,wire_length_um,284041
rcb_top_spare,bench_cycles,68857
rcb_top_spare,bench_drain_latency_max_cycles,9
rcb_top_spare,bench_drain_latency_min_cycles,9
rcb_top_spare,bench_positions_per_cycle,4
rcb_top_spare,cell_area_um2,1982.43
rcb_top_spare,core_area_um2,100790
rcb_top_spare,die_area_um2,102199
rcb_top_spare,drain_latency_spread_cycles,0
rcb_top_spare,excepted_endpoints,2040
rcb_top_spare,exceptions,15
rcb_top_spare,hold_slack_ns,0.013507
rcb_top_spare,logic_power_mw,4.51274
rcb_top_spare,max_delays_ns,11.25
rcb_top_spare,period_ns,1.25
rcb_top_spare,power_mw,143.199
rcb_top_spare,setup_slack_ns,0.101597
rcb_top_spare,synth_cells,9048
rcb_top_spare,timed_endpoints,16400
rcb_top_spare,wire_length_um,280418
rcb_top_sram256,bench_cycles,68857
rcb_top_sram256,bench_drain_latency_max_cycles,9
rcb_top_sram256,bench_drain_latency_min_cycles,9
rcb_top_sram256,bench_positions_per_cycle,4
rcb_top_sram256,cell_area_um2,1982.43
rcb_top_sram256,core_area_um2,100790
rcb_top_sram256,die_area_um2,102199
rcb_top_sram256,drain_latency_spread_cycles,0
rcb_top_sram256,excepted_endpoints,2046
rcb_top_sram256,exceptions,15
rcb_top_sram256,hold_slack_ns,0.013507
rcb_top_sram256,logic_power_mw,4.51417
rcb_top_sram256,max_delays_ns,11.25
rcb_top_sram256,period_ns,1.25
rcb_top_sram256,power_mw,124.652
rcb_top_sram256,setup_slack_ns,0.101518
rcb_top_sram256,synth_cells,9063
rcb_top_sram256,timed_endpoints,16405
rcb_top_sram256,wire_length_um,280650
