source $::env(PROJECT_ROOT)/flow/backend.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use

# FIX ROUND ON THE ROUTED ECO DATABASE
# The ECO route routes every net again from its guides, so the ECO stage's
# estimate on the nets that it touched is not what the route gives. This
# round mends what the ECO route left: routing violations of the clock
# trunks, and hold misses on the routed extraction. Its changes are routed
# by the next stage, with the ECO route's script.
eco_layers

define_process_corner -ext_model_index 0 X
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_corners 13_fix_in

set instances_before [snapshot_instances]
set nets_before [snapshot_nets]

global_route -start_incremental

# CLOCK TRUNK RULES
# The ECO stage takes the trunks' non-default rule off before the ECO
# route (flow/eco.tcl), so this finds none on the stage's own input; it
# stays for an input that still carries the rule. The trunks keep the
# default rule from here on, like every other net.
set ndr_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend ndr_nets $net
  }
}
puts "eco_fix: [llength $ndr_nets] clock nets lose their non-default rule"

# Every signal and clock net named in the input's routing violations is
# routed again, from a new global route.
set drc_report $::env(ECO_DRC_REPORT)
if {![file exists $drc_report]} {
  error "eco_fix: no routing violation report $drc_report"
}
set drc_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $drc_report]] {
  if {$name in {VDD VSS}} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_fix: the violation report names $name, which is no net"
  }
  dict set drc_nets $name $net
}
puts "eco_fix: [dict size $drc_nets] nets named in [file tail $drc_report]"

# HOLD
# As in the ECO stage: the HB delay cells are freed for hold only, with
# 10 ps of setup kept on the paths that they lengthen.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5.0 -setup_margin 10.0 -verbose
set_dont_use $hold_cells

# PLACE THE CHANGES
lock_insts [kept_insts $instances_before]
check_eco_placement 13_fix
global_connect

# ROUTE THE CHANGES
set touched_nets [touched_nets $nets_before]
set changed_insts {}
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $key} {
    lappend changed_insts [$block findInst $name]
  }
}
set neighbours [neighbour_nets $changed_insts $touched_nets]
lappend touched_nets {*}$neighbours
foreach net $touched_nets {
  dict unset drc_nets [$net getName]
}
lappend touched_nets {*}[dict values $drc_nets]
set unrouted [take_wires_off $touched_nets]
puts "eco_fix: [llength $changed_insts] changed cells, [llength $touched_nets] nets touched, wires taken off $unrouted"
global_route -end_incremental -congestion_report_file $reports/13_fix_congestion.rpt

report_corners 13_fix
save_backend 13_fix
