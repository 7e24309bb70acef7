name,figure,value
elche_pni,bench_block_cycles,2450
elche_pni,bench_underflows,0
elche_pni,cell_area_um2,8832.75
elche_pni,core_area_um2,23796.9
elche_pni,die_area_um2,24748.7
elche_pni,excepted_endpoints,15026
elche_pni,exceptions,21
elche_pni,hold_slack_ns,0.004543
elche_pni,max_delays_ns,30.943
elche_pni,period_ns,0.943
elche_pni,power_mw,76.4001
elche_pni,setup_slack_ns,0.004036
elche_pni,synth_cells,60539
elche_pni,timed_endpoints,36618
elche_pni,wire_length_um,262048
