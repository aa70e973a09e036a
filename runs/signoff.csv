name,figure,value
scppm_slice,bench_codeword_cycles,17612
scppm_slice,cell_area_um2,15205.6
scppm_slice,core_area_um2,39034.3
scppm_slice,die_area_um2,40809.1
scppm_slice,excepted_endpoints,0
scppm_slice,exceptions,5
scppm_slice,hold_slack_ns,0.008574
scppm_slice,period_ns,1
scppm_slice,power_mw,67.9825
scppm_slice,setup_slack_ns,0.045914
scppm_slice,synth_cells,84149
scppm_slice,timed_endpoints,115442
scppm_slice,wire_length_um,613506
scppm_slice_1g25,bench_codeword_cycles,17612
scppm_slice_1g25,cell_area_um2,15635.2
scppm_slice_1g25,core_area_um2,39034.3
scppm_slice_1g25,die_area_um2,40809.1
scppm_slice_1g25,excepted_endpoints,0
scppm_slice_1g25,exceptions,5
scppm_slice_1g25,hold_slack_ns,0.008562
scppm_slice_1g25,period_ns,0.8
scppm_slice_1g25,power_mw,85.2491
scppm_slice_1g25,setup_slack_ns,0.045292
scppm_slice_1g25,synth_cells,86240
scppm_slice_1g25,timed_endpoints,115442
scppm_slice_1g25,wire_length_um,634993
scppm_slice_1g25_rehearsal,bench_codeword_cycles,17612
scppm_slice_1g25_rehearsal,cell_area_um2,15693.2
scppm_slice_1g25_rehearsal,core_area_um2,39034.3
scppm_slice_1g25_rehearsal,die_area_um2,40809.1
scppm_slice_1g25_rehearsal,excepted_endpoints,0
scppm_slice_1g25_rehearsal,exceptions,5
scppm_slice_1g25_rehearsal,hold_slack_ns,0.007834
scppm_slice_1g25_rehearsal,period_ns,0.8
scppm_slice_1g25_rehearsal,power_mw,84.8808
scppm_slice_1g25_rehearsal,setup_slack_ns,0.044016
scppm_slice_1g25_rehearsal,synth_cells,85854
scppm_slice_1g25_rehearsal,timed_endpoints,115423
scppm_slice_1g25_rehearsal,wire_length_um,611654
scppm_slice_rehearsal,bench_codeword_cycles,17612
scppm_slice_rehearsal,cell_area_um2,15196.5
scppm_slice_rehearsal,core_area_um2,39034.3
scppm_slice_rehearsal,die_area_um2,40809.1
scppm_slice_rehearsal,excepted_endpoints,0
scppm_slice_rehearsal,exceptions,5
scppm_slice_rehearsal,hold_slack_ns,0.007958
scppm_slice_rehearsal,period_ns,1
scppm_slice_rehearsal,power_mw,68.1236
scppm_slice_rehearsal,setup_slack_ns,0.046913
scppm_slice_rehearsal,synth_cells,84014
scppm_slice_rehearsal,timed_endpoints,115423
scppm_slice_rehearsal,wire_length_um,620618
