name,figure,value
a2a_port_slice,bench_credit_words_per_chunk,0.333
a2a_port_slice,bench_cycles,9240
a2a_port_slice,bench_link_word_pct,99.7
a2a_port_slice,bench_read_beat_pct,97.7
a2a_port_slice,bench_write_beat_pct,96.4
a2a_port_slice,cell_area_um2,5237.56
a2a_port_slice,core_area_um2,20022
a2a_port_slice,die_area_um2,20677.6
a2a_port_slice,excepted_endpoints,12
a2a_port_slice,exceptions,9
a2a_port_slice,hold_slack_ns,0.001685
a2a_port_slice,max_delays_ns,0.941
a2a_port_slice,period_ns,0.941
a2a_port_slice,power_mw,43.5569
a2a_port_slice,setup_slack_ns,0.000492
a2a_port_slice,synth_cells,25545
a2a_port_slice,timed_endpoints,34170
a2a_port_slice,wire_length_um,336893
greenling_a2a,bench_credit_words_per_chunk,0.333
greenling_a2a,bench_cycles,9240
greenling_a2a,bench_link_word_pct,99.7
greenling_a2a,bench_read_beat_pct,97.7
greenling_a2a,bench_write_beat_pct,96.4
greenling_a2a,cell_area_um2,8688.98
greenling_a2a,core_area_um2,321020
greenling_a2a,die_area_um2,323853
greenling_a2a,excepted_endpoints,670
greenling_a2a,exceptions,19
greenling_a2a,hold_slack_ns,0.001718
greenling_a2a,max_delays_ns,2.823
greenling_a2a,period_ns,0.941
greenling_a2a,power_mw,423.038
greenling_a2a,setup_slack_ns,0.000611
greenling_a2a,synth_cells,31966
greenling_a2a,timed_endpoints,41330
greenling_a2a,wire_length_um,2.60516e+06
greenling_a2a_late,bench_credit_words_per_chunk,0.333
greenling_a2a_late,bench_cycles,9240
greenling_a2a_late,bench_link_word_pct,99.7
greenling_a2a_late,bench_read_beat_pct,97.7
greenling_a2a_late,bench_write_beat_pct,96.4
greenling_a2a_late,cell_area_um2,8957.37
greenling_a2a_late,core_area_um2,321020
greenling_a2a_late,die_area_um2,323853
greenling_a2a_late,eco_touched_pct,5.41873
greenling_a2a_late,excepted_endpoints,670
greenling_a2a_late,exceptions,19
greenling_a2a_late,hold_slack_ns,0.001846
greenling_a2a_late,max_delays_ns,2.823
greenling_a2a_late,period_ns,0.941
greenling_a2a_late,power_mw,427.082
greenling_a2a_late,setup_slack_ns,0.000473
greenling_a2a_late,synth_cells,31966
greenling_a2a_late,timed_endpoints,41330
greenling_a2a_late,wire_length_um,2.65941e+06
