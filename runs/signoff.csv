name,figure,value
cie_partition,bench_epoch_cycles,1024
cie_partition,bench_latency_cycles,13
cie_partition,cell_area_um2,187184
cie_partition,core_area_um2,809104
cie_partition,die_area_um2,1.48548e+06
cie_partition,excepted_endpoints,0
cie_partition,exceptions,2
cie_partition,hold_slack_ns,0.060075
cie_partition,period_ns,8.51
cie_partition,power_mw,14.7568
cie_partition,setup_slack_ns,1.00676
cie_partition,synth_cells,8238
cie_partition,timed_endpoints,6570
cie_partition,wire_length_um,612925
tacna_cie,bench_epoch_cycles,1024
tacna_cie,bench_latency_cycles,13
tacna_cie,cell_area_um2,468444
tacna_cie,core_area_um2,9.01596e+06
tacna_cie,die_area_um2,9.0653e+06
tacna_cie,excepted_endpoints,7640
tacna_cie,exceptions,8
tacna_cie,hold_slack_ns,0.081138
tacna_cie,max_delays_ns,48.51
tacna_cie,period_ns,8.51
tacna_cie,power_mw,77.7808
tacna_cie,setup_slack_ns,1.04219
tacna_cie,synth_cells,16713
tacna_cie,timed_endpoints,20932
tacna_cie,wire_length_um,2.21363e+06
