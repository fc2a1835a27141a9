# ============================================================================
# final.tcl
# Top hand-off database, DEF, netlist and parasitics
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/top/clock_report.tcl
source flow/top/hold_cells.tcl

read_extracted $stage_dir $design
write_verilog $stage_dir/$design.v
report_stage $stage_dir
report_top_clocks $stage_dir/clock.rpt
report_hold_cells $stage_dir/hold_cells.rpt

write_stage $stage_dir $design
