# ============================================================================
# final.tcl
# Tile hand-off database, DEF and netlist
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

read_extracted $stage_dir $design
write_verilog $stage_dir/$design.v
report_stage $stage_dir

write_stage $stage_dir $design
