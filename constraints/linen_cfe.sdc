# Units are ps and fF. The mode comes from SIGNOFF_MODE (func or shift).
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "linen_cfe.sdc: unknown mode $mode"
}

# CLOCKS
# LINEN_CORE_PERIOD_PS moves core_clk in func for the flow's report at the
# faster revision's clock. Setup uncertainty is 3% of the period, rounded up.
if {$mode eq "func"} {
  set core_period 925.9
  if {[info exists ::env(LINEN_CORE_PERIOD_PS)] && $::env(LINEN_CORE_PERIOD_PS) ne ""} {
    set core_period $::env(LINEN_CORE_PERIOD_PS)
  }
} else {
  set core_period 10000.0
}
set core_setup_uncertainty [expr {ceil($core_period * 0.03 * 10.0) / 10.0}]
set ring_period 10000.0
set hold_uncertainty 8.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rr_clk -period $ring_period [get_ports rr_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks rr_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks rr_clk]

# TEST MODE
# Scan enable and scan mode are static in each mode: both low in functional
# operation, both high while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
# Every input, clocks included, is driven by an LVT BUFx4 of the neighbouring
# block, and every output sees about four gate inputs and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM masters have a typical view only, so they carry 10%.
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# PORT BUDGETS
# External delays are shares of the port's clock period, counted from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc port_budget {period share} {
  return [expr {ceil($period * $share * 10.0) / 10.0}]
}

# core_clk: doorbell, AXI read master, command output, trap
set core_outside [at_mean_arrival core_clk]

set doorbell_in [get_ports {db_valid db_guest[*] db_tail[*]}]
set doorbell_out [get_ports db_ready]
set_input_delay {*}$core_outside -max [port_budget $core_period 0.35] $doorbell_in
set_input_delay {*}$core_outside -min 0.0 $doorbell_in
set_output_delay {*}$core_outside -max [port_budget $core_period 0.35] $doorbell_out
set_output_delay {*}$core_outside -min 0.0 $doorbell_out

set axi_in [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$core_outside -max [port_budget $core_period 0.50] $axi_in
set_input_delay {*}$core_outside -min 0.0 $axi_in
set_output_delay {*}$core_outside -max [port_budget $core_period 0.50] $axi_out
set_output_delay {*}$core_outside -min 0.0 $axi_out

set command_in [get_ports cmd_ready]
set command_out [get_ports {cmd_valid[*] cmd_data[*] cmd_guest[*]}]
set_input_delay {*}$core_outside -max [port_budget $core_period 0.40] $command_in
set_input_delay {*}$core_outside -min 0.0 $command_in
set_output_delay {*}$core_outside -max [port_budget $core_period 0.40] $command_out
set_output_delay {*}$core_outside -min 0.0 $command_out

set trap_in [get_ports trap_ready]
set trap_out [get_ports {trap_valid trap_guest[*] trap_cause[*]}]
set_input_delay {*}$core_outside -max [port_budget $core_period 0.45] $trap_in
set_input_delay {*}$core_outside -min 0.0 $trap_in
set_output_delay {*}$core_outside -max [port_budget $core_period 0.45] $trap_out
set_output_delay {*}$core_outside -min 0.0 $trap_out

# rr_clk: register ring, node strap included
set ring_outside [at_mean_arrival rr_clk]

set ring_in [get_ports {rr_in_valid rr_in_data[*] rr_out_ready rr_node_id[*]}]
set ring_out [get_ports {rr_in_ready rr_out_valid rr_out_data[*]}]
set_input_delay {*}$ring_outside -max [port_budget $ring_period 0.40] $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max [port_budget $ring_period 0.40] $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# SCAN PORTS
# Chains 0 to 14 shift on core_clk and chain 15 on rr_clk. They are given the
# same 40% budget in both modes, so no endpoint is left unconstrained in func.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max [port_budget $core_period 0.40] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [port_budget $core_period 0.40] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

set_input_delay {*}$ring_outside -max [port_budget $ring_period 0.40] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [port_budget $ring_period 0.40] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous pins. In func they reach only the first stage
# of a two-stage synchroniser in each domain, and in shift they bypass it. A
# zero input delay in their own domain keeps the endpoints constrained; the
# maximum delay of one core_clk period bounds them against either clock, and
# the hold check is dropped.
set_input_delay -clock core_clk 0.0 [get_ports rst_core_n]
set_input_delay -clock rr_clk 0.0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# rr_clk and core_clk are asynchronous. Every path between them enters a
# two-stage synchroniser (a toggle, core_ready or the ring node's reset) or
# carries request or response data held until the far side has taken it. The
# skew between toggle and data is bounded by one core_clk period, and hold
# does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rr_clk]
