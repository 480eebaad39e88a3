name,figure,value
a2a_port_slice,bench_cycles,9244
a2a_port_slice,bench_link_word_pct,98.3
a2a_port_slice,bench_read_beat_pct,96.9
a2a_port_slice,bench_write_beat_pct,96.1
a2a_port_slice,cell_area_um2,5283.66
a2a_port_slice,core_area_um2,20022
a2a_port_slice,die_area_um2,20677.6
a2a_port_slice,excepted_endpoints,12
a2a_port_slice,exceptions,9
a2a_port_slice,hold_slack_ns,-0.005477
a2a_port_slice,max_delays_ns,0.941
a2a_port_slice,period_ns,0.941
a2a_port_slice,power_mw,43.5459
a2a_port_slice,setup_slack_ns,0.002248
a2a_port_slice,synth_cells,25007
a2a_port_slice,timed_endpoints,33958
a2a_port_slice,wire_length_um,323475
