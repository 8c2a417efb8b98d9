name,figure,value
amf-base,bench_acq_cycles_per_row,2
amf-base,bench_acq_lost_words,0
amf-base,bench_cycles,17178
amf-base,bench_disp_beats_per_kcycle,40.1
amf-base,bench_disp_read_beats_per_kcycle,160.5
amf-base,bench_host_beats_per_kcycle,166
amf-base,bench_host_read_beats_per_kcycle,166
amf-base,bench_meas_beats_per_kcycle,168.6
amf-base,bench_meas_read_beats_per_kcycle,168.8
amf-base,cell_area_um2,916922
amf-base,core_area_um2,7.5638e+06
amf-base,die_area_um2,7.70025e+06
amf-base,excepted_endpoints,2542
amf-base,exceptions,12
amf-base,hold_slack_ns,0.007449
amf-base,max_delays_ns,12
amf-base,period_ns,12
amf-base,power_mw,159.664
amf-base,setup_slack_ns,1.4937
amf-base,synth_cells,44747
amf-base,timed_endpoints,77213
amf-base,wire_length_um,4.7014e+06
amf-drill,bench_acq_cycles_per_row,2
amf-drill,bench_acq_lost_words,0
amf-drill,bench_cycles,17178
amf-drill,bench_disp_beats_per_kcycle,40.1
amf-drill,bench_disp_read_beats_per_kcycle,160.5
amf-drill,bench_host_beats_per_kcycle,166
amf-drill,bench_host_read_beats_per_kcycle,166
amf-drill,bench_meas_beats_per_kcycle,168.6
amf-drill,bench_meas_read_beats_per_kcycle,168.8
amf-drill,cell_area_um2,934699
amf-drill,core_area_um2,7.5638e+06
amf-drill,die_area_um2,7.70025e+06
amf-drill,excepted_endpoints,2542
amf-drill,exceptions,12
amf-drill,hold_slack_ns,0.007386
amf-drill,max_delays_ns,12
amf-drill,period_ns,12
amf-drill,power_mw,159.679
amf-drill,setup_slack_ns,1.49347
amf-drill,synth_cells,44521
amf-drill,timed_endpoints,77213
amf-drill,wire_length_um,4.72606e+06
amf-reduced,bench_acq_cycles_per_row,2
amf-reduced,bench_acq_lost_words,0
amf-reduced,bench_cycles,17178
amf-reduced,bench_disp_beats_per_kcycle,40.1
amf-reduced,bench_disp_read_beats_per_kcycle,160.5
amf-reduced,bench_host_beats_per_kcycle,166
amf-reduced,bench_host_read_beats_per_kcycle,166
amf-reduced,bench_meas_beats_per_kcycle,168.6
amf-reduced,bench_meas_read_beats_per_kcycle,168.8
amf-reduced,cell_area_um2,942859
amf-reduced,core_area_um2,7.25189e+06
amf-reduced,die_area_um2,7.38702e+06
amf-reduced,excepted_endpoints,2542
amf-reduced,exceptions,12
amf-reduced,hold_slack_ns,0.029227
amf-reduced,max_delays_ns,12
amf-reduced,period_ns,12
amf-reduced,power_mw,160.354
amf-reduced,setup_slack_ns,1.12667
amf-reduced,synth_cells,44747
amf-reduced,timed_endpoints,77207
amf-reduced,wire_length_um,4.61843e+06
amf-spares-base,bench_acq_cycles_per_row,2
amf-spares-base,bench_acq_lost_words,0
amf-spares-base,bench_cycles,17178
amf-spares-base,bench_disp_beats_per_kcycle,40.1
amf-spares-base,bench_disp_read_beats_per_kcycle,160.5
amf-spares-base,bench_host_beats_per_kcycle,166
amf-spares-base,bench_host_read_beats_per_kcycle,166
amf-spares-base,bench_meas_beats_per_kcycle,168.6
amf-spares-base,bench_meas_read_beats_per_kcycle,168.8
amf-spares-base,cell_area_um2,926398
amf-spares-base,core_area_um2,7.56316e+06
amf-spares-base,die_area_um2,7.69972e+06
amf-spares-base,excepted_endpoints,2536
amf-spares-base,exceptions,12
amf-spares-base,hold_slack_ns,0.065936
amf-spares-base,max_delays_ns,12
amf-spares-base,period_ns,12
amf-spares-base,power_mw,160.202
amf-spares-base,setup_slack_ns,1.02848
amf-spares-base,synth_cells,44564
amf-spares-base,timed_endpoints,77219
amf-spares-base,wire_length_um,4.76469e+06
amf-spares-reduced,bench_acq_cycles_per_row,2
amf-spares-reduced,bench_acq_lost_words,0
amf-spares-reduced,bench_cycles,17178
amf-spares-reduced,bench_disp_beats_per_kcycle,40.1
amf-spares-reduced,bench_disp_read_beats_per_kcycle,160.5
amf-spares-reduced,bench_host_beats_per_kcycle,166
amf-spares-reduced,bench_host_read_beats_per_kcycle,166
amf-spares-reduced,bench_meas_beats_per_kcycle,168.6
amf-spares-reduced,bench_meas_read_beats_per_kcycle,168.8
amf-spares-reduced,cell_area_um2,946200
amf-spares-reduced,core_area_um2,7.25074e+06
amf-spares-reduced,die_area_um2,7.38598e+06
amf-spares-reduced,excepted_endpoints,2538
amf-spares-reduced,exceptions,12
amf-spares-reduced,hold_slack_ns,0.038354
amf-spares-reduced,max_delays_ns,12
amf-spares-reduced,period_ns,12
amf-spares-reduced,power_mw,159.659
amf-spares-reduced,setup_slack_ns,1.33773
amf-spares-reduced,synth_cells,44564
amf-spares-reduced,timed_endpoints,77214
amf-spares-reduced,wire_length_um,4.65537e+06
