name,figure,value
wgu,bench_macs_per_cycle,256
wgu,cell_area_um2,9372.16
wgu,core_area_um2,91969
wgu,die_area_um2,92625.2
wgu,excepted_endpoints,0
wgu,exceptions,1
wgu,hold_slack_ns,0.006624
wgu,period_ns,0.941
wgu,power_mw,142.757
wgu,setup_slack_ns,0.074136
wgu,synth_cells,42613
wgu,timed_endpoints,55728
wgu,wire_length_um,755866
wgu_g1200,bench_macs_per_cycle,256
wgu_g1200,cell_area_um2,9372.16
wgu_g1200,core_area_um2,91969
wgu_g1200,die_area_um2,92625.2
wgu_g1200,excepted_endpoints,0
wgu_g1200,exceptions,1
wgu_g1200,hold_slack_ns,0.006624
wgu_g1200,period_ns,0.833
wgu_g1200,power_mw,157.989
wgu_g1200,setup_slack_ns,0.020136
wgu_g1200,synth_cells,42613
wgu_g1200,timed_endpoints,55728
wgu_g1200,wire_length_um,755866
wgu_tile,bench_macs_per_cycle,256
wgu_tile,cell_area_um2,2427.96
wgu_tile,core_area_um2,4358.6
wgu_tile,die_area_um2,4358.6
wgu_tile,excepted_endpoints,0
wgu_tile,exceptions,2
wgu_tile,hold_slack_ns,0.005735
wgu_tile,period_ns,0.941
wgu_tile,power_mw,6.86765
wgu_tile,setup_slack_ns,0.139226
wgu_tile,synth_cells,10848
wgu_tile,timed_endpoints,15624
wgu_tile,wire_length_um,59863.4
wgu_tile_g1200,bench_macs_per_cycle,256
wgu_tile_g1200,cell_area_um2,2427.96
wgu_tile_g1200,core_area_um2,4358.6
wgu_tile_g1200,die_area_um2,4358.6
wgu_tile_g1200,excepted_endpoints,0
wgu_tile_g1200,exceptions,2
wgu_tile_g1200,hold_slack_ns,0.005735
wgu_tile_g1200,period_ns,0.833
wgu_tile_g1200,power_mw,7.75652
wgu_tile_g1200,setup_slack_ns,0.031226
wgu_tile_g1200,synth_cells,10848
wgu_tile_g1200,timed_endpoints,15624
wgu_tile_g1200,wire_length_um,59863.4
