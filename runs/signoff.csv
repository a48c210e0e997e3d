name,figure,value
coquina_bse,bench_snapshot_latency_cycles,377
coquina_bse,bench_update_rate_mups,600
coquina_bse,cell_area_um2,10996.7
coquina_bse,core_area_um2,69011.2
coquina_bse,die_area_um2,71442
coquina_bse,excepted_endpoints,238
coquina_bse,exceptions,12
coquina_bse,hold_slack_ns,0.008673
coquina_bse,max_delays_ns,11.111
coquina_bse,period_ns,1.111
coquina_bse,power_mw,143.542
coquina_bse,setup_slack_ns,0.01679
coquina_bse,synth_cells,48378
coquina_bse,timed_endpoints,62860
coquina_bse,wire_length_um,668343
coquina_bse_eco1,bench_snapshot_latency_cycles,377
coquina_bse_eco1,bench_update_rate_mups,600
coquina_bse_eco1,cell_area_um2,10683.1
coquina_bse_eco1,core_area_um2,69011.2
coquina_bse_eco1,die_area_um2,71442
coquina_bse_eco1,excepted_endpoints,238
coquina_bse_eco1,exceptions,12
coquina_bse_eco1,hold_slack_ns,0.010416
coquina_bse_eco1,max_delays_ns,11.111
coquina_bse_eco1,period_ns,1.111
coquina_bse_eco1,power_mw,142.771
coquina_bse_eco1,setup_slack_ns,0.015229
coquina_bse_eco1,synth_cells,48644
coquina_bse_eco1,timed_endpoints,62836
coquina_bse_eco1,wire_length_um,660023
