# ============================================================================
# smx_feeder.sdc
# Clock of the feeder synthesized alone (ps)
# ============================================================================

# Only the clock is given. The ports stay untimed, because the netlist
# serves the register proofs and is never laid out.
create_clock -name core_clk -period 847.0 [get_ports clk]
