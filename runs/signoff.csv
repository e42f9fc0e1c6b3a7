name,figure,value
wgu,bench_macs_per_cycle,256
wgu,cell_area_um2,9362.4
wgu,core_area_um2,91969
wgu,die_area_um2,92625.2
wgu,excepted_endpoints,0
wgu,exceptions,1
wgu,hold_slack_ns,0.007817
wgu,period_ns,0.941
wgu,power_mw,156.104
wgu,setup_slack_ns,0.069247
wgu,synth_cells,42126
wgu,timed_endpoints,55666
wgu,wire_length_um,798770
wgu_g1200,bench_macs_per_cycle,256
wgu_g1200,cell_area_um2,9362.4
wgu_g1200,core_area_um2,91969
wgu_g1200,die_area_um2,92625.2
wgu_g1200,excepted_endpoints,0
wgu_g1200,exceptions,1
wgu_g1200,hold_slack_ns,0.007817
wgu_g1200,period_ns,0.833
wgu_g1200,power_mw,173.063
wgu_g1200,setup_slack_ns,0.015247
wgu_g1200,synth_cells,42126
wgu_g1200,timed_endpoints,55666
wgu_g1200,wire_length_um,798770
wgu_tile,bench_macs_per_cycle,256
wgu_tile,cell_area_um2,2566.53
wgu_tile,core_area_um2,4358.6
wgu_tile,die_area_um2,4358.6
wgu_tile,excepted_endpoints,0
wgu_tile,exceptions,2
wgu_tile,hold_slack_ns,0.006053
wgu_tile,period_ns,0.941
wgu_tile,power_mw,7.87692
wgu_tile,setup_slack_ns,0.143929
wgu_tile,synth_cells,12934
wgu_tile,timed_endpoints,15560
wgu_tile,wire_length_um,65674.3
wgu_tile_g1200,bench_macs_per_cycle,256
wgu_tile_g1200,cell_area_um2,2566.53
wgu_tile_g1200,core_area_um2,4358.6
wgu_tile_g1200,die_area_um2,4358.6
wgu_tile_g1200,excepted_endpoints,0
wgu_tile_g1200,exceptions,2
wgu_tile_g1200,hold_slack_ns,0.006053
wgu_tile_g1200,period_ns,0.833
wgu_tile_g1200,power_mw,8.89651
wgu_tile_g1200,setup_slack_ns,0.035929
wgu_tile_g1200,synth_cells,12934
wgu_tile_g1200,timed_endpoints,15560
wgu_tile_g1200,wire_length_um,65674.3
