name,figure,value
exedra_llr,bench_ack_turnaround_ns,15
exedra_llr,bench_rx_flits_per_kcycle,999
exedra_llr,bench_tx_flits_per_kcycle,1000
exedra_llr,cell_area_um2,11310.6
exedra_llr,core_area_um2,44211.2
exedra_llr,die_area_um2,46071.9
exedra_llr,excepted_endpoints,960
exedra_llr,exceptions,36
exedra_llr,hold_slack_ns,0.002422
exedra_llr,max_delays_ns,16.8888
exedra_llr,period_ns,0.8888
exedra_llr,power_mw,258.706
exedra_llr,setup_slack_ns,0.009981
exedra_llr,synth_cells,63796
exedra_llr,timed_endpoints,90630
exedra_llr,wire_length_um,858015
