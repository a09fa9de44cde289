source $::env(PROJECT_ROOT)/flow/backend.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use

# SIZING ROUND ON THE ROUTED DATABASE
# The paths that threshold swaps could not close are already SLVT from end
# to end, so this round sizes cells up and buffers on the extraction. The
# new and resized cells are legalized among locked neighbours, and only the
# nets whose pins changed or moved lose their wires. Clock nets, clock
# cells and flops are left as the base built them (ICG*, SDF* stay barred).

eco_layers

# FILL
# The final stage fills the rows again.
remove_fillers

# PARASITICS
# Untouched nets keep the input's extraction; a changed net falls back on
# its global route's estimate.
define_process_corner -ext_model_index 0 X
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_corners ${round}_in

# SNAPSHOT
set instances_before [snapshot_instances]
set nets_before [snapshot_nets]

global_route -start_incremental

# The resizer's buffering legalizes in the detailed placer's grid, which a
# legalization with every cell locked sets up without moving anything.
lock_insts [placed_insts]

# SETUP
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $setup_margin \
  -repair_tns 100 -verbose
report_corners ${round}_repaired

# HOLD
# The HB delay cells are freed for hold only, with 5 ps of setup kept on
# the paths that they lengthen.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5.0 -setup_margin 5.0 -verbose
set_dont_use $hold_cells

# PLACE THE CHANGES
# Every instance that kept its footprint stays where it is.
lock_insts [kept_insts $instances_before]
check_eco_placement fast_size_$round
global_connect

# ROUTE THE CHANGES
# Nets whose pins, or whose pins' cells, moved or changed footprint lose
# their wires, and so do the nets of their neighbours in the row.
set touched_nets [touched_nets $nets_before]
set changed_insts {}
set new_insts 0
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name]} {
    incr new_insts
    lappend changed_insts [$block findInst $name]
  } elseif {[lrange [dict get $instances_before $name] 1 end] ne [lrange $key 1 end]
            || [[[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]] getWidth]
               != [[[ord::get_db] findMaster [lindex $key 0]] getWidth]} {
    lappend changed_insts [$block findInst $name]
  }
}
lappend touched_nets {*}[neighbour_nets $changed_insts $touched_nets]
set unrouted [take_wires_off $touched_nets]
puts "fast_size: [llength $changed_insts] changed cells, $new_insts of them new, [llength $touched_nets] nets touched, wires taken off $unrouted"
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt

report_corners $round
save_backend $round
