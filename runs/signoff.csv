name,figure,value
wgu,bench_macs_per_cycle,256
wgu,cell_area_um2,9103.87
wgu,core_area_um2,91969
wgu,die_area_um2,92625.2
wgu,excepted_endpoints,0
wgu,exceptions,1
wgu,hold_slack_ns,0.005888
wgu,period_ns,0.941
wgu,power_mw,155.294
wgu,setup_slack_ns,0.039332
wgu,synth_cells,40781
wgu,timed_endpoints,55663
wgu,wire_length_um,745441
wgu_tile,bench_macs_per_cycle,256
wgu_tile,cell_area_um2,2589.09
wgu_tile,core_area_um2,4358.6
wgu_tile,die_area_um2,4358.6
wgu_tile,excepted_endpoints,0
wgu_tile,exceptions,2
wgu_tile,hold_slack_ns,0.007747
wgu_tile,period_ns,0.941
wgu_tile,power_mw,7.95173
wgu_tile,setup_slack_ns,0.031686
wgu_tile,synth_cells,12890
wgu_tile,timed_endpoints,15560
wgu_tile,wire_length_um,66684
