name,figure,value
garut_ecc,bench_frame_cycles,977
garut_ecc,bench_lanes,32
garut_ecc,bench_pass_cycles,2
garut_ecc,bench_redecoded_rows,32
garut_ecc,cell_area_um2,4010.68
garut_ecc,core_area_um2,17336.2
garut_ecc,die_area_um2,92686.8
garut_ecc,excepted_endpoints,0
garut_ecc,exceptions,2
garut_ecc,frame_cycles_at_32_lanes,977
garut_ecc,hold_slack_ns,0.010329
garut_ecc,period_ns,1
garut_ecc,power_mw,232.537
garut_ecc,setup_slack_ns,0.083076
garut_ecc,synth_cells,13909
garut_ecc,timed_endpoints,24052
garut_ecc,wire_length_um,496131
garut_ecc-eco1,bench_frame_cycles,977
garut_ecc-eco1,bench_lanes,32
garut_ecc-eco1,bench_pass_cycles,2
garut_ecc-eco1,bench_redecoded_rows,32
garut_ecc-eco1,cell_area_um2,4036.4
garut_ecc-eco1,core_area_um2,17336.2
garut_ecc-eco1,die_area_um2,92686.8
garut_ecc-eco1,excepted_endpoints,0
garut_ecc-eco1,exceptions,2
garut_ecc-eco1,frame_cycles_at_32_lanes,977
garut_ecc-eco1,hold_slack_ns,0.010507
garut_ecc-eco1,period_ns,1
garut_ecc-eco1,power_mw,232.598
garut_ecc-eco1,setup_slack_ns,0.08164
garut_ecc-eco1,synth_cells,13997
garut_ecc-eco1,timed_endpoints,24168
garut_ecc-eco1,wire_length_um,500421
garut_ecc-eco2,bench_frame_cycles,977
garut_ecc-eco2,bench_lanes,32
garut_ecc-eco2,bench_pass_cycles,2
garut_ecc-eco2,bench_redecoded_rows,32
garut_ecc-eco2,cell_area_um2,4112.36
garut_ecc-eco2,core_area_um2,17336.2
garut_ecc-eco2,die_area_um2,92686.8
garut_ecc-eco2,excepted_endpoints,0
garut_ecc-eco2,exceptions,2
garut_ecc-eco2,frame_cycles_at_32_lanes,977
garut_ecc-eco2,hold_slack_ns,0.010048
garut_ecc-eco2,period_ns,1
garut_ecc-eco2,power_mw,139.501
garut_ecc-eco2,setup_slack_ns,0.075236
garut_ecc-eco2,synth_cells,14003
garut_ecc-eco2,timed_endpoints,24198
garut_ecc-eco2,wire_length_um,506650
garut_ecc-g1100,bench_frame_cycles,977
garut_ecc-g1100,bench_lanes,32
garut_ecc-g1100,bench_pass_cycles,2
garut_ecc-g1100,bench_redecoded_rows,32
garut_ecc-g1100,cell_area_um2,4067.44
garut_ecc-g1100,core_area_um2,17336.2
garut_ecc-g1100,die_area_um2,92686.8
garut_ecc-g1100,excepted_endpoints,0
garut_ecc-g1100,exceptions,2
garut_ecc-g1100,frame_cycles_at_32_lanes,977
garut_ecc-g1100,hold_slack_ns,0.009359
garut_ecc-g1100,period_ns,0.909
garut_ecc-g1100,power_mw,249.986
garut_ecc-g1100,setup_slack_ns,0.019491
garut_ecc-g1100,synth_cells,13971
garut_ecc-g1100,timed_endpoints,24176
garut_ecc-g1100,wire_length_um,515438
garut_ecc-lp,bench_frame_cycles,977
garut_ecc-lp,bench_lanes,32
garut_ecc-lp,bench_pass_cycles,2
garut_ecc-lp,bench_redecoded_rows,32
garut_ecc-lp,cell_area_um2,4112.36
garut_ecc-lp,core_area_um2,17336.2
garut_ecc-lp,die_area_um2,92686.8
garut_ecc-lp,excepted_endpoints,0
garut_ecc-lp,exceptions,2
garut_ecc-lp,frame_cycles_at_32_lanes,977
garut_ecc-lp,hold_slack_ns,0.010045
garut_ecc-lp,period_ns,1
garut_ecc-lp,power_mw,139.496
garut_ecc-lp,setup_slack_ns,0.074818
garut_ecc-lp,synth_cells,13969
garut_ecc-lp,timed_endpoints,24192
garut_ecc-lp,wire_length_um,505876
garut_ecc-r14,bench_frame_cycles,977
garut_ecc-r14,bench_lanes,32
garut_ecc-r14,bench_pass_cycles,2
garut_ecc-r14,bench_redecoded_rows,32
garut_ecc-r14,cell_area_um2,4096.08
garut_ecc-r14,core_area_um2,17336.2
garut_ecc-r14,die_area_um2,92686.8
garut_ecc-r14,excepted_endpoints,0
garut_ecc-r14,exceptions,2
garut_ecc-r14,frame_cycles_at_32_lanes,977
garut_ecc-r14,hold_slack_ns,0.007713
garut_ecc-r14,period_ns,1
garut_ecc-r14,power_mw,139.368
garut_ecc-r14,setup_slack_ns,0.073343
garut_ecc-r14,synth_cells,14004
garut_ecc-r14,timed_endpoints,24208
garut_ecc-r14,wire_length_um,499509
garut_row_lane,bench_frame_cycles,977
garut_row_lane,bench_lanes,32
garut_row_lane,bench_pass_cycles,2
garut_row_lane,bench_redecoded_rows,32
garut_row_lane,cell_area_um2,5450.69
garut_row_lane,core_area_um2,17169.4
garut_row_lane,die_area_um2,17761.9
garut_row_lane,excepted_endpoints,0
garut_row_lane,exceptions,2
garut_row_lane,hold_slack_ns,0.009778
garut_row_lane,period_ns,1
garut_row_lane,power_mw,47.7136
garut_row_lane,setup_slack_ns,0.066536
garut_row_lane,synth_cells,27199
garut_row_lane,timed_endpoints,30718
garut_row_lane,wire_length_um,219608
garut_row_lane-g1100,bench_frame_cycles,977
garut_row_lane-g1100,bench_lanes,32
garut_row_lane-g1100,bench_pass_cycles,2
garut_row_lane-g1100,bench_redecoded_rows,32
garut_row_lane-g1100,cell_area_um2,5441.56
garut_row_lane-g1100,core_area_um2,17169.4
garut_row_lane-g1100,die_area_um2,17761.9
garut_row_lane-g1100,excepted_endpoints,0
garut_row_lane-g1100,exceptions,2
garut_row_lane-g1100,hold_slack_ns,0.012289
garut_row_lane-g1100,period_ns,0.909
garut_row_lane-g1100,power_mw,51.2518
garut_row_lane-g1100,setup_slack_ns,0.019713
garut_row_lane-g1100,synth_cells,27206
garut_row_lane-g1100,timed_endpoints,30718
garut_row_lane-g1100,wire_length_um,219514
garut_row_lane-lp,bench_frame_cycles,977
garut_row_lane-lp,bench_lanes,32
garut_row_lane-lp,bench_pass_cycles,2
garut_row_lane-lp,bench_redecoded_rows,32
garut_row_lane-lp,cell_area_um2,5595.59
garut_row_lane-lp,core_area_um2,17169.4
garut_row_lane-lp,die_area_um2,17761.9
garut_row_lane-lp,excepted_endpoints,0
garut_row_lane-lp,exceptions,2
garut_row_lane-lp,hold_slack_ns,0.011177
garut_row_lane-lp,period_ns,1
garut_row_lane-lp,power_mw,29.4484
garut_row_lane-lp,setup_slack_ns,0.048598
garut_row_lane-lp,synth_cells,27244
garut_row_lane-lp,timed_endpoints,30988
garut_row_lane-lp,wire_length_um,226362
