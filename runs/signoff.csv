name,figure,value
perentie_psa,bench_cfg_read_cycles,8
perentie_psa,bench_cpl_beats_per_kcycle,1000
perentie_psa,bench_tx_cycles_per_cpl,64
perentie_psa,cell_area_um2,10473.3
perentie_psa,core_area_um2,51444.7
perentie_psa,die_area_um2,53463.5
perentie_psa,excepted_endpoints,3288
perentie_psa,exceptions,19
perentie_psa,hold_slack_ns,0.000766
perentie_psa,max_delays_ns,23.4442
perentie_psa,multicycles,-1
perentie_psa,period_ns,0.9412
perentie_psa,power_mw,81.8566
perentie_psa,setup_slack_ns,0.003176
perentie_psa,synth_cells,48554
perentie_psa,timed_endpoints,70732
perentie_psa,wire_length_um,757185
perentie_psa_compact,bench_cfg_read_cycles,8
perentie_psa_compact,bench_cpl_beats_per_kcycle,1000
perentie_psa_compact,bench_tx_cycles_per_cpl,64
perentie_psa_compact,cell_area_um2,10274.7
perentie_psa_compact,core_area_um2,41312.3
perentie_psa_compact,die_area_um2,43129.3
perentie_psa_compact,excepted_endpoints,3276
perentie_psa_compact,exceptions,19
perentie_psa_compact,hold_slack_ns,0.000312
perentie_psa_compact,max_delays_ns,23.4442
perentie_psa_compact,multicycles,-1
perentie_psa_compact,period_ns,0.9412
perentie_psa_compact,power_mw,85.3647
perentie_psa_compact,setup_slack_ns,0.003655
perentie_psa_compact,synth_cells,47578
perentie_psa_compact,timed_endpoints,69562
perentie_psa_compact,wire_length_um,725890
perentie_psa_eco,bench_cfg_read_cycles,8
perentie_psa_eco,bench_cpl_beats_per_kcycle,1000
perentie_psa_eco,bench_tx_cycles_per_cpl,64
perentie_psa_eco,cell_area_um2,10173.2
perentie_psa_eco,core_area_um2,51444.7
perentie_psa_eco,die_area_um2,53463.5
perentie_psa_eco,excepted_endpoints,3276
perentie_psa_eco,exceptions,19
perentie_psa_eco,hold_slack_ns,0.000661
perentie_psa_eco,max_delays_ns,23.4442
perentie_psa_eco,multicycles,-1
perentie_psa_eco,period_ns,0.9412
perentie_psa_eco,power_mw,85.3409
perentie_psa_eco,setup_slack_ns,0.004072
perentie_psa_eco,synth_cells,47578
perentie_psa_eco,timed_endpoints,69376
perentie_psa_eco,wire_length_um,738299
perentie_psa_fast,bench_cfg_read_cycles,8
perentie_psa_fast,bench_cpl_beats_per_kcycle,1000
perentie_psa_fast,bench_tx_cycles_per_cpl,64
perentie_psa_fast,cell_area_um2,10270.2
perentie_psa_fast,core_area_um2,51444.7
perentie_psa_fast,die_area_um2,53463.5
perentie_psa_fast,excepted_endpoints,3276
perentie_psa_fast,exceptions,19
perentie_psa_fast,hold_slack_ns,0.001362
perentie_psa_fast,max_delays_ns,23.2658
perentie_psa_fast,multicycles,-1
perentie_psa_fast,period_ns,0.8421
perentie_psa_fast,power_mw,86.9345
perentie_psa_fast,setup_slack_ns,0.003205
perentie_psa_fast,synth_cells,47288
perentie_psa_fast,timed_endpoints,69400
perentie_psa_fast,wire_length_um,733187
perentie_psa_spare,bench_cfg_read_cycles,8
perentie_psa_spare,bench_cpl_beats_per_kcycle,1000
perentie_psa_spare,bench_tx_cycles_per_cpl,64
perentie_psa_spare,cell_area_um2,10324.7
perentie_psa_spare,core_area_um2,51444.7
perentie_psa_spare,die_area_um2,53463.5
perentie_psa_spare,excepted_endpoints,3276
perentie_psa_spare,exceptions,19
perentie_psa_spare,hold_slack_ns,0.000583
perentie_psa_spare,max_delays_ns,23.2658
perentie_psa_spare,multicycles,-1
perentie_psa_spare,period_ns,0.8421
perentie_psa_spare,power_mw,86.8639
perentie_psa_spare,setup_slack_ns,0.003766
perentie_psa_spare,synth_cells,47288
perentie_psa_spare,timed_endpoints,69400
perentie_psa_spare,wire_length_um,732881
perentie_psa_spare_eco,bench_cfg_read_cycles,8
perentie_psa_spare_eco,bench_cpl_beats_per_kcycle,1000
perentie_psa_spare_eco,bench_tx_cycles_per_cpl,64
perentie_psa_spare_eco,cell_area_um2,10324.7
perentie_psa_spare_eco,core_area_um2,51444.7
perentie_psa_spare_eco,die_area_um2,53463.5
perentie_psa_spare_eco,excepted_endpoints,3276
perentie_psa_spare_eco,exceptions,19
perentie_psa_spare_eco,hold_slack_ns,0.000583
perentie_psa_spare_eco,max_delays_ns,23.2658
perentie_psa_spare_eco,multicycles,-1
perentie_psa_spare_eco,period_ns,0.8421
perentie_psa_spare_eco,power_mw,86.8642
perentie_psa_spare_eco,setup_slack_ns,0.003766
perentie_psa_spare_eco,synth_cells,47266
perentie_psa_spare_eco,timed_endpoints,69400
perentie_psa_spare_eco,wire_length_um,733236
