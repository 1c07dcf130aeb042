name,figure,value
lme_engine,bench_cycles,68690
lme_engine,bench_layer_cycles,35442
lme_engine,cell_area_um2,10267.3
lme_engine,core_area_um2,155882
lme_engine,die_area_um2,157697
lme_engine,excepted_endpoints,900
lme_engine,exceptions,18
lme_engine,hold_slack_ns,0.001366
lme_engine,max_delays_ns,15.9375
lme_engine,period_ns,0.9375
lme_engine,power_mw,378.28
lme_engine,setup_slack_ns,-0.007945
lme_engine,synth_cells,33830
lme_engine,timed_endpoints,73624
lme_engine,wire_length_um,2.10748e+06
lme_tile,bench_cycles,68665
lme_tile,cell_area_um2,3377.08
lme_tile,core_area_um2,5953.31
lme_tile,die_area_um2,6298.56
lme_tile,excepted_endpoints,0
lme_tile,exceptions,2
lme_tile,hold_slack_ns,0.003354
lme_tile,period_ns,0.9375
lme_tile,power_mw,24.424
lme_tile,setup_slack_ns,0.023185
lme_tile,synth_cells,24063
lme_tile,timed_endpoints,11938
lme_tile,wire_length_um,226218
