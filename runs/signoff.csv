name,figure,value
ontinyent_sch,bench_column_commands_per_kcycle,8000
ontinyent_sch,bench_idle_activate_cycles,4
ontinyent_sch,cell_area_um2,12519
ontinyent_sch,core_area_um2,23474.8
ontinyent_sch,die_area_um2,24155.4
ontinyent_sch,excepted_endpoints,13592
ontinyent_sch,exceptions,18
ontinyent_sch,hold_slack_ns,0.007976
ontinyent_sch,max_delays_ns,1.1
ontinyent_sch,multicycles,-1
ontinyent_sch,period_ns,1.1111
ontinyent_sch,power_mw,92.012
ontinyent_sch,setup_slack_ns,0.028999
ontinyent_sch,synth_cells,83124
ontinyent_sch,timed_endpoints,54724
ontinyent_sch,wire_length_um,567462
ontinyent_sch_1_2,bench_column_commands_per_kcycle,8000
ontinyent_sch_1_2,bench_idle_activate_cycles,4
ontinyent_sch_1_2,cell_area_um2,12595.7
ontinyent_sch_1_2,core_area_um2,23474.8
ontinyent_sch_1_2,die_area_um2,24155.4
ontinyent_sch_1_2,excepted_endpoints,13666
ontinyent_sch_1_2,exceptions,18
ontinyent_sch_1_2,hold_slack_ns,0.007728
ontinyent_sch_1_2,max_delays_ns,1.1
ontinyent_sch_1_2,multicycles,-1
ontinyent_sch_1_2,period_ns,1.1111
ontinyent_sch_1_2,power_mw,92.0443
ontinyent_sch_1_2,setup_slack_ns,0.028997
ontinyent_sch_1_2,synth_cells,83728
ontinyent_sch_1_2,timed_endpoints,54898
ontinyent_sch_1_2,wire_length_um,580342
ontinyent_sch_2_0,bench_column_commands_per_kcycle,8000
ontinyent_sch_2_0,bench_idle_activate_cycles,4
ontinyent_sch_2_0,cell_area_um2,12027.3
ontinyent_sch_2_0,core_area_um2,23474.8
ontinyent_sch_2_0,die_area_um2,24155.4
ontinyent_sch_2_0,excepted_endpoints,13662
ontinyent_sch_2_0,exceptions,18
ontinyent_sch_2_0,hold_slack_ns,0.008125
ontinyent_sch_2_0,max_delays_ns,1.1
ontinyent_sch_2_0,multicycles,-1
ontinyent_sch_2_0,period_ns,1.1111
ontinyent_sch_2_0,power_mw,42.2397
ontinyent_sch_2_0,setup_slack_ns,0.024897
ontinyent_sch_2_0,synth_cells,76523
ontinyent_sch_2_0,timed_endpoints,55392
ontinyent_sch_2_0,wire_length_um,532062
ontinyent_sch_2_1,bench_column_commands_per_kcycle,8000
ontinyent_sch_2_1,bench_idle_activate_cycles,4
ontinyent_sch_2_1,cell_area_um2,13101.4
ontinyent_sch_2_1,core_area_um2,23474.8
ontinyent_sch_2_1,die_area_um2,24155.4
ontinyent_sch_2_1,excepted_endpoints,13856
ontinyent_sch_2_1,exceptions,18
ontinyent_sch_2_1,hold_slack_ns,0.005543
ontinyent_sch_2_1,max_delays_ns,1.1
ontinyent_sch_2_1,multicycles,-1
ontinyent_sch_2_1,period_ns,1.1111
ontinyent_sch_2_1,power_mw,42.2576
ontinyent_sch_2_1,setup_slack_ns,0.026226
ontinyent_sch_2_1,synth_cells,85619
ontinyent_sch_2_1,timed_endpoints,55777
ontinyent_sch_2_1,wire_length_um,614148
ontinyent_sch_eco,bench_column_commands_per_kcycle,8000
ontinyent_sch_eco,bench_idle_activate_cycles,4
ontinyent_sch_eco,cell_area_um2,12544.6
ontinyent_sch_eco,core_area_um2,23474.8
ontinyent_sch_eco,die_area_um2,24155.4
ontinyent_sch_eco,excepted_endpoints,13628
ontinyent_sch_eco,exceptions,18
ontinyent_sch_eco,hold_slack_ns,0.007956
ontinyent_sch_eco,max_delays_ns,1.1
ontinyent_sch_eco,multicycles,-1
ontinyent_sch_eco,period_ns,1.1111
ontinyent_sch_eco,power_mw,91.999
ontinyent_sch_eco,setup_slack_ns,0.028999
ontinyent_sch_eco,synth_cells,83173
ontinyent_sch_eco,timed_endpoints,54793
ontinyent_sch_eco,wire_length_um,573140
