# ============================================================================
# smx_tile.sdc
# Timing constraints of the tile partition (ps, fF)
# ============================================================================

# sdc_mode is func or shift when a mode file sources this one. The flow reads
# the file directly and leaves scan_en free, so that shift paths get hold
# repair in the same runs that close functional setup.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 847.0
}

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: scan_en is held low by the top, so scan paths are off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high, so every flop loads from its SI pin and
  # every clock gate is open through its test enable.
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Boundary drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with ideal drivers, because a driving cell on the
# clock port would be counted into every arc of the model.
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the tile's registers, which the
# top balances against its own registers. Every port but rd_data is a
# register on both sides, so a crossing has 847 - 25 = 822 ps. The tile side
# needs about 120 ps (clock to output 60, port buffer and a route of up to
# 100 um 45, setup 15), the top side about 200 ps, since its last register
# stage stands in a channel up to 150 um away. The outside gets 450 ps and
# the tile keeps the other 372 ps, so each side has about twice its need.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set register_inputs [get_ports {rst_n scan_en scan_in* wr_* mx_* rd_valid rd_beat* rd_rows*}]
set ram_inputs      [get_ports {rd_data*}]
set output_ports    [all_outputs]

if {$sdc_mode eq "shift"} {
  # The shift clock is 100 MHz and every port gets half of its period.
  set_input_delay  {*}$outside -max 5000.0 [concat $register_inputs $ram_inputs]
  set_output_delay {*}$outside -max 5000.0 $output_ports
} else {
  set_input_delay  {*}$outside -max 450.0 $register_inputs

  # rd_data comes from the score buffer, whose clock pin is hung about 60 ps
  # ahead of the registers. Clock to output is 218 ps in its typical-only
  # view, 240 ps with the 10% derate, and the top's select and the 12 um
  # channel add about 50 ps, so the data arrive near 230 ps. The budget of
  # 300 ps leaves the top 70 ps for a repeater.
  set_input_delay  {*}$outside -max 300.0 $ram_inputs

  set_output_delay {*}$outside -max 450.0 $output_ports
}

set_input_delay  {*}$outside -min 0.0 [concat $register_inputs $ram_inputs]
set_output_delay {*}$outside -min 0.0 $output_ports
