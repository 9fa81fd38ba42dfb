name,figure,value
arnstadt_nat,bench_bist_cycles,10608
arnstadt_nat,bench_bist_groups,4
arnstadt_nat,bench_cycles,7929
arnstadt_nat,bench_desc_per_cycle,2
arnstadt_nat,bench_frag_desc_per_cycle,1.683
arnstadt_nat,bench_latency_cycles,13
arnstadt_nat,cell_area_um2,21447.8
arnstadt_nat,core_area_um2,41697.8
arnstadt_nat,die_area_um2,105989
arnstadt_nat,excepted_endpoints,408
arnstadt_nat,exceptions,13
arnstadt_nat,hold_slack_ns,0.007666
arnstadt_nat,max_delays_ns,10.678
arnstadt_nat,period_ns,0.678
arnstadt_nat,power_mw,323.506
arnstadt_nat,setup_slack_ns,0.022801
arnstadt_nat,synth_cells,108670
arnstadt_nat,timed_endpoints,213386
arnstadt_nat,wire_length_um,2.12716e+06
