name,figure,value
zae_channel,bench_cycles,48757
zae_channel,bench_host_rate_pct,99.979
zae_channel,cell_area_um2,5610.72
zae_channel,core_area_um2,16893.2
zae_channel,die_area_um2,17006.2
zae_channel,excepted_endpoints,234
zae_channel,exceptions,8
zae_channel,hold_slack_ns,0.001592
zae_channel,max_delays_ns,1
zae_channel,period_ns,1
zae_channel,power_mw,29.4099
zae_channel,setup_slack_ns,0.035557
zae_channel,synth_cells,25658
zae_channel,timed_endpoints,45915
zae_channel,wire_length_um,263914
zae_top,bench_cycles,48757
zae_top,bench_host_rate_pct,99.979
zae_top,cell_area_um2,4906.68
zae_top,core_area_um2,171148
zae_top,die_area_um2,172226
zae_top,excepted_endpoints,11728
zae_top,exceptions,16
zae_top,hold_slack_ns,0.005373
zae_top,max_delays_ns,1
zae_top,period_ns,1
zae_top,power_mw,245.65
zae_top,setup_slack_ns,0.018516
zae_top,synth_cells,21310
zae_top,timed_endpoints,53799
zae_top,wire_length_um,741208
