source $::env(PROJECT_ROOT)/flow/backend.tcl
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

# LAYERS
# As at the base's global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

if {![grt::have_routes]} {
  error "fast_size: the database has no global routes"
}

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
proc instance_key {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc pin_key {inst} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  return [list [$master getWidth] [$box xMin] [$box yMin] [$inst getOrient]]
}

# A net's key holds its pins' cells by footprint and place, not by master,
# so a threshold swap leaves it unchanged.
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                    [pin_key [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc snapshot_instances {} {
  set keys {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set keys [$inst getName] [instance_key $inst]
  }
  return $keys
}

proc snapshot_nets {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set keys [$net getName] [net_key $net]
    }
  }
  return $keys
}

set instances_before [snapshot_instances]
set nets_before [snapshot_nets]

global_route -start_incremental

# The resizer's buffering legalizes in the detailed placer's grid, which a
# legalization with every cell locked sets up without moving anything.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTE THE CHANGES
# Nets whose pins, or whose pins' cells, moved or changed footprint lose
# their wires, and so do the signal nets of the cells in the same row within
# 0.3 um of a changed cell, whose pins the router must reach again.
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
    lappend touched_nets $net
  }
}

set bin_size [um 5.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
}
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
set reach [um 0.3]
set neighbour_nets {}
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] + 1}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] - 1}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins [list $bx $by]]} {
        continue
      }
      foreach other [dict get $bins [list $bx $by]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set neighbour_nets [$net getName] $net
          }
        }
      }
    }
  }
}
foreach net $touched_nets {
  dict unset neighbour_nets [$net getName]
}
lappend touched_nets {*}[dict values $neighbour_nets]

set unrouted 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "fast_size: [llength $changed_insts] changed cells, $new_insts of them new, [llength $touched_nets] nets touched, wires taken off $unrouted"
global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt

report_corners $round
save_backend $round
