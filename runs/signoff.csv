name,figure,value
pecten_pfc,bench_latency_cycles,20
pecten_pfc,bench_stripe_rate_pct,100
pecten_pfc,cell_area_um2,279937
pecten_pfc,core_area_um2,5.94152e+06
pecten_pfc,die_area_um2,6.05184e+06
pecten_pfc,excepted_endpoints,1586
pecten_pfc,exceptions,20
pecten_pfc,hold_slack_ns,0.120775
pecten_pfc,max_delays_ns,10
pecten_pfc,period_ns,11.76
pecten_pfc,power_mw,139.467
pecten_pfc,setup_slack_ns,0.788559
pecten_pfc,synth_cells,18436
pecten_pfc,timed_endpoints,31470
pecten_pfc,wire_length_um,1.8999e+06
pecten_pfc_100mhz,bench_latency_cycles,20
pecten_pfc_100mhz,bench_stripe_rate_pct,100
pecten_pfc_100mhz,cell_area_um2,301657
pecten_pfc_100mhz,core_area_um2,5.94152e+06
pecten_pfc_100mhz,die_area_um2,6.05184e+06
pecten_pfc_100mhz,excepted_endpoints,1626
pecten_pfc_100mhz,exceptions,20
pecten_pfc_100mhz,hold_slack_ns,0.122208
pecten_pfc_100mhz,max_delays_ns,10
pecten_pfc_100mhz,period_ns,10
pecten_pfc_100mhz,power_mw,160.639
pecten_pfc_100mhz,setup_slack_ns,0.31423
pecten_pfc_100mhz,synth_cells,19634
pecten_pfc_100mhz,timed_endpoints,31764
pecten_pfc_100mhz,wire_length_um,1.95027e+06
pecten_pfc_100mhz_revc,bench_latency_cycles,20
pecten_pfc_100mhz_revc,bench_stripe_rate_pct,100
pecten_pfc_100mhz_revc,cell_area_um2,301657
pecten_pfc_100mhz_revc,core_area_um2,5.94152e+06
pecten_pfc_100mhz_revc,die_area_um2,6.05184e+06
pecten_pfc_100mhz_revc,excepted_endpoints,1626
pecten_pfc_100mhz_revc,exceptions,20
pecten_pfc_100mhz_revc,hold_slack_ns,0.122208
pecten_pfc_100mhz_revc,max_delays_ns,10
pecten_pfc_100mhz_revc,period_ns,10
pecten_pfc_100mhz_revc,power_mw,160.644
pecten_pfc_100mhz_revc,setup_slack_ns,0.107742
pecten_pfc_100mhz_revc,synth_cells,19618
pecten_pfc_100mhz_revc,timed_endpoints,31770
pecten_pfc_100mhz_revc,wire_length_um,1.9511e+06
pecten_pfc_compact,bench_latency_cycles,20
pecten_pfc_compact,bench_stripe_rate_pct,100
pecten_pfc_compact,cell_area_um2,319768
pecten_pfc_compact,core_area_um2,3.86202e+06
pecten_pfc_compact,die_area_um2,3.9581e+06
pecten_pfc_compact,excepted_endpoints,1674
pecten_pfc_compact,exceptions,20
pecten_pfc_compact,hold_slack_ns,0.082371
pecten_pfc_compact,max_delays_ns,10
pecten_pfc_compact,period_ns,11.76
pecten_pfc_compact,power_mw,127.089
pecten_pfc_compact,setup_slack_ns,0.296842
pecten_pfc_compact,synth_cells,18662
pecten_pfc_compact,timed_endpoints,31980
pecten_pfc_compact,wire_length_um,2.44651e+06
pecten_pfc_revb,bench_latency_cycles,20
pecten_pfc_revb,bench_stripe_rate_pct,100
pecten_pfc_revb,cell_area_um2,281887
pecten_pfc_revb,core_area_um2,5.94152e+06
pecten_pfc_revb,die_area_um2,6.05184e+06
pecten_pfc_revb,excepted_endpoints,1626
pecten_pfc_revb,exceptions,20
pecten_pfc_revb,hold_slack_ns,0.12245
pecten_pfc_revb,max_delays_ns,10
pecten_pfc_revb,period_ns,11.76
pecten_pfc_revb,power_mw,139.498
pecten_pfc_revb,setup_slack_ns,0.446436
pecten_pfc_revb,synth_cells,18552
pecten_pfc_revb,timed_endpoints,31506
pecten_pfc_revb,wire_length_um,1.9143e+06
