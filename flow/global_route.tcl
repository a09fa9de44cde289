source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use

# LAYERS
# Signals on M2 to M7 with the M1 pins, the clock on M4 to M7. M8 and M9
# carry only the supply straps.
# At 25% of every layer held back, 41 gcells in the guest state overflowed
# by one or two tracks on M2, M4 and M6 while the layers were 4 to 45% used,
# and the router spent its extra rounds taking the rule off clock nets one
# at a time. 15% leaves those gcells enough.
# With 15% on every layer, M2 took 41% of its tracks and M7 1%, and the
# detailed router's first pass left 51,194 violations, two in five of them
# on M2 where the M1 pins are reached (runs/backend-8.rst). Holding back half
# of M2, 40% of M3 and 20% of M4 moved a third of the M2 wiring up to M5 to
# M7 on the same database, with no overflow (runs/backend-9.rst).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# CLOCK RULES
# The tree builder gives the first nets of every tree a double-spacing rule,
# and each clock gate's output starts a tree of its own: about 1,100 nets,
# most of them with two loads. Forty of the guests' tail-clock gates and
# their first buffers sit within 22 x 8 um (x 198 to 220 um, y 73 to 81 um),
# and 116 of the 117 violations that the detailed router had left after its
# eighth pass lay there, 67 of them on those nets (runs/backend-9.rst). Only
# the core_clk and rr_clk trees ahead of the gates keep the rule; a net
# behind a gate carries its module path in its name.
set block [ord::get_db_block]
set unruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string first "u_" [$net getName]] >= 0} {
    $net setNonDefaultRule NULL
    incr unruled
  }
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "global_route: double spacing taken off $unruled gated clock nets, kept on $ruled"

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, so no database with
# overflow reaches detailed routing.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/9_groute_congestion.rpt -verbose

# REPAIR ON ROUTING ESTIMATES
# The routes' wires cost the closure netlist 95 ps of setup against the
# placement estimates, on a control clear into the guests' clock gate
# enables (-74.6 ps at SS). Setup is repaired first, then hold at the fast
# corner. New buffers are legalized and their nets routed again.
set_dont_use $backend_dont_use
estimate_parasitics -global_routing

# Slew and capacitance on the routes' estimate first, with 10% of margin for
# the part of the extraction that the estimate still misses: backend-11's
# sign-off found 262 pins over the slew limit at SS on nets that global
# route had passed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15.0 -setup_margin 0 -verbose
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_groute_congestion_incremental.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit has no diode, so
# the check is run for the record and any violation stops the stage.
set antenna_nets [check_antennas -report_file $reports/9_groute_antennas.rpt]
if {$antenna_nets > 0} {
  error "global_route: $antenna_nets nets break an antenna rule"
}

estimate_parasitics -global_routing
report_corners 9_groute
write_clock_facts 9_groute

save_backend 9_groute
