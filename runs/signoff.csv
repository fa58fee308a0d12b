name,figure,value
lag_partition,cell_area_um2,146581
lag_partition,core_area_um2,266960
lag_partition,die_area_um2,277910
lag_partition,excepted_endpoints,0
lag_partition,exceptions,1
lag_partition,hold_slack_ns,0.086691
lag_partition,period_ns,12.5
lag_partition,power_mw,20.5374
lag_partition,setup_slack_ns,0.109108
lag_partition,synth_cells,13498
lag_partition,timed_endpoints,11706
lag_partition,wire_length_um,296766
motril_acs,bench_products_per_cycle,1024
motril_acs,bench_readout_cycles,623
motril_acs,cell_area_um2,440525
motril_acs,core_area_um2,5.28383e+06
motril_acs,die_area_um2,5.33224e+06
motril_acs,excepted_endpoints,2346
motril_acs,exceptions,20
motril_acs,hold_slack_ns,0.095647
motril_acs,max_delays_ns,12.5
motril_acs,period_ns,12.5
motril_acs,power_mw,219.684
motril_acs,setup_slack_ns,0.290026
motril_acs,synth_cells,42487
motril_acs,timed_endpoints,46377
motril_acs,wire_length_um,3.1007e+06
