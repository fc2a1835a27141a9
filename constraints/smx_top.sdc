# ============================================================================
# smx_top.sdc
# Timing constraints of the top level (ps, fF)
# ============================================================================

# sdc_mode is func or shift when a mode file sources this one. The flow reads
# the file directly and leaves scan_en free, so that shift paths get hold
# repair in the same runs that close functional setup.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 847.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000.0      [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The score RAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: scan_en is held low, so scan paths are off and the clock
  # gates follow their functional enables. The tester holds scan_in low too,
  # which keeps the tiles' scan inputs out of functional timing.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_in[*]}]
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
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set score_inputs   [get_ports {s_valid s_data[*]}]
set score_outputs  [get_ports {s_ready}]
set result_outputs [get_ports {a_valid a_data[*] st_valid st_data[*]}]
set ring_inputs    [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs   [get_ports {ring_out_valid ring_out_data[*]}]

# Chains 0 to 15 shift on core_clk and chain 16 on ring_clk.
set core_scan_in_names  {scan_en}
set core_scan_out_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in_names  "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_in_names]
set core_scan_outputs [get_ports $core_scan_out_names]
set ring_scan_inputs  [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Score stream and results
if {$sdc_mode eq "shift"} {
  # The shift clock is 100 MHz and every port gets half of its period.
  set core_outputs [concat $score_outputs $result_outputs]
  set_input_delay  {*}$core -max 5000.0 $score_inputs
  set_input_delay  {*}$core -min    0.0 $score_inputs
  set_output_delay {*}$core -max 5000.0 $core_outputs
  set_output_delay {*}$core -min    0.0 $core_outputs
} else {
  set_input_delay  {*}$core -max 340.0 $score_inputs
  set_input_delay  {*}$core -min   0.0 $score_inputs
  set_output_delay {*}$core -max 340.0 $score_outputs
  set_output_delay {*}$core -min   0.0 $score_outputs
  set_output_delay {*}$core -max 380.0 $result_outputs
  set_output_delay {*}$core -min   0.0 $result_outputs
}

# Ring
set_input_delay  {*}$ring -max 5000.0 $ring_inputs
set_input_delay  {*}$ring -min    0.0 $ring_inputs
set_output_delay {*}$ring -max 5000.0 $ring_outputs
set_output_delay {*}$ring -min    0.0 $ring_outputs

# Scan
if {$sdc_mode eq "shift"} {
  set_input_delay  {*}$core -max 5000.0 $core_scan_inputs
  set_input_delay  {*}$core -min    0.0 $core_scan_inputs
  set_output_delay {*}$core -max 5000.0 $core_scan_outputs
  set_output_delay {*}$core -min    0.0 $core_scan_outputs
  set_input_delay  {*}$ring -max 5000.0 $ring_scan_inputs
  set_input_delay  {*}$ring -min    0.0 $ring_scan_inputs
  set_output_delay {*}$ring -max 5000.0 $ring_scan_outputs
  set_output_delay {*}$ring -min    0.0 $ring_scan_outputs
} elseif {$sdc_mode eq "flow"} {
  # The flow times the scan ports at the core period with no outside delay,
  # so that scan_en gets a buffer tree and the chains get hold repair.
  set_input_delay  {*}$core -max 0.0 $core_scan_inputs
  set_input_delay  {*}$core -min 0.0 $core_scan_inputs
  set_output_delay {*}$core -max 0.0 $core_scan_outputs
  set_output_delay {*}$core -min 0.0 $core_scan_outputs
  set_input_delay  {*}$ring -max 0.0 $ring_scan_inputs
  set_input_delay  {*}$ring -min 0.0 $ring_scan_inputs
  set_output_delay {*}$ring -max 0.0 $ring_scan_outputs
  set_output_delay {*}$ring -min 0.0 $ring_scan_outputs

  # scan_en changes only between shift and capture at the 100 MHz test
  # clock, so it gets the shift mode's 5 ns rather than one core period.
  # Its tree reaches about 21,000 scan enables across the die and cannot
  # settle within 847 ps, and repair would spend itself on it.
  set_max_delay 5000.0 -from [get_ports scan_en]
} else {
  # In functional mode the last flop of each chain still drives scan_out.
  # Nothing samples it there, so it gets a small project budget of 100 ps.
  set_output_delay {*}$core -max 100.0 $core_scan_outputs
  set_output_delay {*}$core -min   0.0 $core_scan_outputs
  set_output_delay {*}$ring -max 100.0 $ring_scan_outputs
  set_output_delay {*}$ring -min   0.0 $ring_scan_outputs
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk and ring_clk are asynchronous in every mode. Each crossing is a
# request or acknowledge into smx_sync, or configuration data that the ring
# side holds until the acknowledge returns. Each is bounded by one core
# period in place of a clock relation, and hold is not checked because the
# two clocks have no edge relation.
set_max_delay 847.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 847.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and ring_rst_n may change at any time and enter smx_reset_sync in
# their own domain. They are bounded by one core period without hold, like
# the crossings. Each gets a zero delay on its own clock, so that the bound
# counts from the pin and the synchronizer's first stage is not left
# unconstrained.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 847.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
