name,figure,value
smx_tile,bench_block_cycles,64
smx_tile,cell_area_um2,4386.66
smx_tile,core_area_um2,6467.34
smx_tile,die_area_um2,6824.96
smx_tile,excepted_endpoints,0
smx_tile,exceptions,2
smx_tile,hold_slack_ns,0.004983
smx_tile,period_ns,0.847
smx_tile,power_mw,15.5408
smx_tile,setup_slack_ns,0.014991
smx_tile,synth_cells,28578
smx_tile,timed_endpoints,14218
smx_tile,wire_length_um,113109
