name,figure,value
ttp,bench_line_cycles,520
ttp,cell_area_um2,677296
ttp,core_area_um2,2.44935e+06
ttp,die_area_um2,2.50303e+06
ttp,excepted_endpoints,0
ttp,exceptions,6
ttp,hold_slack_ns,0.080303
ttp,period_ns,8.547
ttp,power_mw,36.0323
ttp,setup_slack_ns,0.672847
ttp,synth_cells,76576
ttp,timed_endpoints,19701
ttp,wire_length_um,2.20313e+06
