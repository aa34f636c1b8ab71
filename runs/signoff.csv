name,figure,value
attn_tile,bench_pair_rate_pct,97.8
attn_tile,cell_area_um2,20430.7
attn_tile,core_area_um2,33928.8
attn_tile,die_area_um2,65980.4
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.011367
attn_tile,period_ns,0.833
attn_tile,power_mw,206.287
attn_tile,setup_slack_ns,0.020292
attn_tile,synth_cells,107275
attn_tile,timed_endpoints,120524
attn_tile,wire_length_um,1.33311e+06
attn_tile-eco1,bench_pair_rate_pct,97.8
attn_tile-eco1,cell_area_um2,20462.6
attn_tile-eco1,core_area_um2,33928.8
attn_tile-eco1,die_area_um2,65980.4
attn_tile-eco1,excepted_endpoints,0
attn_tile-eco1,exceptions,2
attn_tile-eco1,hold_slack_ns,0.011367
attn_tile-eco1,period_ns,0.833
attn_tile-eco1,power_mw,206.309
attn_tile-eco1,setup_slack_ns,0.019422
attn_tile-eco1,synth_cells,107883
attn_tile-eco1,timed_endpoints,120652
attn_tile-eco1,wire_length_um,1.33689e+06
attn_tile-fast,bench_pair_rate_pct,100
attn_tile-fast,cell_area_um2,21957.8
attn_tile-fast,core_area_um2,33928.8
attn_tile-fast,die_area_um2,65980.4
attn_tile-fast,excepted_endpoints,0
attn_tile-fast,exceptions,2
attn_tile-fast,hold_slack_ns,0.008749
attn_tile-fast,logic_power_mw,75.9243
attn_tile-fast,period_ns,0.769
attn_tile-fast,power_mw,207.892
attn_tile-fast,setup_slack_ns,0.019562
attn_tile-fast,synth_cells,119301
attn_tile-fast,timed_endpoints,127542
attn_tile-fast,wire_length_um,1.4077e+06
attn_tile-lp,bench_pair_rate_pct,97.8
attn_tile-lp,cell_area_um2,21249.2
attn_tile-lp,core_area_um2,33928.8
attn_tile-lp,die_area_um2,65980.4
attn_tile-lp,excepted_endpoints,0
attn_tile-lp,exceptions,2
attn_tile-lp,hold_slack_ns,0.004981
attn_tile-lp,logic_power_mw,64.9747
attn_tile-lp,period_ns,0.833
attn_tile-lp,power_mw,191.971
attn_tile-lp,setup_slack_ns,0.021948
attn_tile-lp,synth_cells,114272
attn_tile-lp,timed_endpoints,121292
attn_tile-lp,wire_length_um,1.29995e+06
