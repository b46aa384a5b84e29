name,figure,value
cie_partition,bench_epoch_cycles,1020
cie_partition,bench_latency_cycles,13
cie_partition,cell_area_um2,208344
cie_partition,core_area_um2,826666
cie_partition,die_area_um2,1.50891e+06
cie_partition,excepted_endpoints,0
cie_partition,exceptions,2
cie_partition,hold_slack_ns,0.08841
cie_partition,period_ns,7.69
cie_partition,power_mw,14.5636
cie_partition,setup_slack_ns,0.21594
cie_partition,synth_cells,8910
cie_partition,timed_endpoints,7146
cie_partition,wire_length_um,692973
tacna_cie,bench_epoch_cycles,1020
tacna_cie,bench_latency_cycles,13
tacna_cie,cell_area_um2,568172
tacna_cie,core_area_um2,8.54418e+06
tacna_cie,die_area_um2,8.59285e+06
tacna_cie,excepted_endpoints,8532
tacna_cie,exceptions,8
tacna_cie,hold_slack_ns,0.079098
tacna_cie,max_delays_ns,47.69
tacna_cie,period_ns,7.69
tacna_cie,power_mw,77.1569
tacna_cie,setup_slack_ns,0.445191
tacna_cie,synth_cells,20222
tacna_cie,timed_endpoints,24094
tacna_cie,wire_length_um,3.18932e+06
