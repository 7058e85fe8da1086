name,figure,value
ttp,bench_line_cycles,520
ttp,cell_area_um2,666083
ttp,core_area_um2,2.44935e+06
ttp,die_area_um2,2.50303e+06
ttp,excepted_endpoints,194
ttp,exceptions,8
ttp,hold_slack_ns,0.038677
ttp,multicycles,3
ttp,period_ns,7.692
ttp,power_mw,24.808
ttp,setup_slack_ns,0.113282
ttp,synth_cells,45127
ttp,timed_endpoints,21180
ttp,wire_length_um,2.25133e+06
