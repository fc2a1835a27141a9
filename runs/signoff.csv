name,figure,value
smx_tile,bench_block_cycles,64
smx_tile,cell_area_um2,4374.36
smx_tile,core_area_um2,6467.34
smx_tile,die_area_um2,6824.96
smx_tile,excepted_endpoints,0
smx_tile,exceptions,2
smx_tile,hold_slack_ns,0.004698
smx_tile,period_ns,0.847
smx_tile,power_mw,15.5064
smx_tile,setup_slack_ns,0.013518
smx_tile,synth_cells,28578
smx_tile,timed_endpoints,14218
smx_tile,wire_length_um,112844
smx_top,bench_block_cycles,64
smx_top,cell_area_um2,13009.4
smx_top,core_area_um2,268739
smx_top,die_area_um2,273236
smx_top,excepted_endpoints,280
smx_top,exceptions,9
smx_top,hold_slack_ns,0.000161
smx_top,max_delays_ns,0.847
smx_top,period_ns,0.847
smx_top,power_mw,260.746
smx_top,setup_slack_ns,0.007933
smx_top,synth_cells,53271
smx_top,timed_endpoints,110265
smx_top,wire_length_um,1.59837e+06
