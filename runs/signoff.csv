name,figure,value
tabouret_bcr,bench_accept_permille,1000
tabouret_bcr,bench_cycles,3615
tabouret_bcr,cell_area_um2,3.28487e+06
tabouret_bcr,core_area_um2,7.81635e+06
tabouret_bcr,die_area_um2,8.12659e+06
tabouret_bcr,excepted_endpoints,128216
tabouret_bcr,exceptions,12
tabouret_bcr,hold_slack_ns,0.024992
tabouret_bcr,max_delays_ns,117.692
tabouret_bcr,period_ns,7.692
tabouret_bcr,power_mw,137.85
tabouret_bcr,setup_slack_ns,0.175541
tabouret_bcr,synth_cells,105770
tabouret_bcr,timed_endpoints,408456
tabouret_bcr,wire_length_um,1.38036e+07
tabouret_bcr_eco1,bench_accept_permille,1000
tabouret_bcr_eco1,bench_cycles,3615
tabouret_bcr_eco1,cell_area_um2,3.29345e+06
tabouret_bcr_eco1,core_area_um2,7.81635e+06
tabouret_bcr_eco1,die_area_um2,8.12659e+06
tabouret_bcr_eco1,excepted_endpoints,128376
tabouret_bcr_eco1,exceptions,12
tabouret_bcr_eco1,hold_slack_ns,0.024992
tabouret_bcr_eco1,max_delays_ns,117.692
tabouret_bcr_eco1,period_ns,7.692
tabouret_bcr_eco1,power_mw,138.266
tabouret_bcr_eco1,setup_slack_ns,0.17554
tabouret_bcr_eco1,synth_cells,108246
tabouret_bcr_eco1,timed_endpoints,408936
tabouret_bcr_eco1,wire_length_um,1.39687e+07
tabouret_bcr_eco2,bench_accept_permille,1000
tabouret_bcr_eco2,bench_cycles,3615
tabouret_bcr_eco2,cell_area_um2,3.33637e+06
tabouret_bcr_eco2,core_area_um2,7.81635e+06
tabouret_bcr_eco2,die_area_um2,8.12659e+06
tabouret_bcr_eco2,excepted_endpoints,128376
tabouret_bcr_eco2,exceptions,12
tabouret_bcr_eco2,hold_slack_ns,0.024991
tabouret_bcr_eco2,max_delays_ns,117.692
tabouret_bcr_eco2,period_ns,7.692
tabouret_bcr_eco2,power_mw,138.278
tabouret_bcr_eco2,setup_slack_ns,0.17554
tabouret_bcr_eco2,synth_cells,108246
tabouret_bcr_eco2,timed_endpoints,408936
tabouret_bcr_eco2,wire_length_um,1.3997e+07
tabouret_bcr_rel14,bench_accept_permille,1000
tabouret_bcr_rel14,bench_cycles,3615
tabouret_bcr_rel14,cell_area_um2,3.35863e+06
tabouret_bcr_rel14,core_area_um2,7.81635e+06
tabouret_bcr_rel14,die_area_um2,8.12659e+06
tabouret_bcr_rel14,excepted_endpoints,128556
tabouret_bcr_rel14,exceptions,12
tabouret_bcr_rel14,hold_slack_ns,0.029069
tabouret_bcr_rel14,max_delays_ns,117.692
tabouret_bcr_rel14,period_ns,7.692
tabouret_bcr_rel14,power_mw,138.665
tabouret_bcr_rel14,setup_slack_ns,0.266714
tabouret_bcr_rel14,synth_cells,106702
tabouret_bcr_rel14,timed_endpoints,409444
tabouret_bcr_rel14,wire_length_um,1.35261e+07
tabouret_bcr_rel15,bench_accept_permille,1000
tabouret_bcr_rel15,bench_cycles,3615
tabouret_bcr_rel15,cell_area_um2,3.34229e+06
tabouret_bcr_rel15,core_area_um2,7.81635e+06
tabouret_bcr_rel15,die_area_um2,8.12659e+06
tabouret_bcr_rel15,excepted_endpoints,128404
tabouret_bcr_rel15,exceptions,12
tabouret_bcr_rel15,hold_slack_ns,0.038997
tabouret_bcr_rel15,max_delays_ns,117.692
tabouret_bcr_rel15,period_ns,7.692
tabouret_bcr_rel15,power_mw,137.606
tabouret_bcr_rel15,setup_slack_ns,0.086493
tabouret_bcr_rel15,synth_cells,106110
tabouret_bcr_rel15,timed_endpoints,409036
tabouret_bcr_rel15,wire_length_um,1.37342e+07
