name,figure,value
snowdon_mcs,bench_first_grant_cycles,25
snowdon_mcs,bench_slot_cycles,12
snowdon_mcs,bench_workload_end_ns,3662
snowdon_mcs,bench_workload_start_ns,329
snowdon_mcs,cell_area_um2,15404.9
snowdon_mcs,core_area_um2,36785.7
snowdon_mcs,die_area_um2,38900.2
snowdon_mcs,excepted_endpoints,550
snowdon_mcs,exceptions,20
snowdon_mcs,hold_slack_ns,0.009772
snowdon_mcs,max_delays_ns,1.111
snowdon_mcs,period_ns,1.111
snowdon_mcs,power_mw,33.6796
snowdon_mcs,setup_slack_ns,0.006298
snowdon_mcs,synth_cells,95715
snowdon_mcs,timed_endpoints,61813
snowdon_mcs,wire_length_um,804842
