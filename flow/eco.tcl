source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use

# TIMING ECO ON THE ROUTED DATABASE
# One round reads the routed wires' extraction and repairs what sign-off
# would read. Threshold swaps come first, since a cell of the other
# threshold has the same footprint and pins and needs no new wire. Only
# then are cells added (port register leaves, slew and hold buffers); they
# are legalized among locked neighbours, and only the nets whose pins
# changed lose their wires. Every other wire, the clock nets' above all,
# stays as the first detailed route left it.

# LAYERS
# As at global route, so that the incremental global route of the touched
# nets sees the same resources.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

if {![grt::have_routes]} {
  error "eco: the database has no global routes"
}

# THRESHOLD SWAPS
# The list that flow/eco_swap.tcl chose on this database's extraction. Each
# swap must find its cell with the master that the list names, or the list
# belongs to another database.
proc eco_swap {name before after} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "eco: $name is not a $before"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
}
source $backend_dir/11_swap.tcl

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "eco: $open_nets nets lost their wires in the threshold swaps"
}

# PARASITICS
# Untouched nets keep the extraction of their routed wires. A net that the
# repair changes falls back on its global route's estimate, which is why the
# estimate is made first.
define_process_corner -ext_model_index 0 X
estimate_parasitics -global_routing
read_spef -corner slow $backend_dir/11_eco_in.spef
read_spef -corner fast $backend_dir/11_eco_in.spef
report_corners 11_eco_applied

# SNAPSHOT
# Each instance's master, place and orientation, and each signal net's pins,
# before any change.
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

# PORT REGISTER LEAVES
# A port register must sit within 5% of the period (30 ps at least) of its
# clock's mean arrival at every corner. A register more than 8 ps inside
# that limit before the mean gets a buffer of its own in front of its clock
# pin, which delays it by one buffer stage (about 20 ps at SS).
proc register_latencies {scene_name} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict for {key times} [clock_arrivals [lindex [$pin vertices] 0]] {
      lassign $key scene clock
      if {$scene ne $scene_name || $clock ne "core_clk"} {
        continue
      }
      lassign $times early late
      dict set latencies [$inst getName] [list $pin [sta::time_sta_ui [expr {($early + $late) / 2.0}]]]
    }
  }
  return $latencies
}

# insert_buffer legalizes the new buffer in the detailed placer's grid, and
# stops with a floating-point fault (dpl::Opendp::pointOffMacro) while that
# grid is unset. A legalization with every cell locked sets it up and moves
# nothing.
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_placed]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CONSTANT OUTPUTS
# An output that the interface fixes is driven by a port buffer from a tie
# cell. Placement leaves such a pair wherever the tie was made, and in
# backend-12 nine of them stood 280 um from their pins, over the slew limit.
# Each pair more than 20 um from its pin moves to the core edge beside it.
set core [$block getCoreArea]
set moved_insts {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  set tie NULL
  foreach iterm [$input_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "NULL"} {
    continue
  }

  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$buffer getBBox]
  set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
  if {$distance < [um 20.0]} {
    continue
  }
  set pair [list $buffer]
  if {[llength [$input_net getITerms]] == 2} {
    lappend pair $tie
  }
  set width 0
  foreach inst $pair {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
  foreach inst $pair {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend moved_insts [$inst getName]
  }
  puts [format "eco: constant output %s, %s moved %.1f um to its pin" \
          [$bterm getName] [join [lmap inst $pair {$inst getName}]] [to_um $distance]]
}
puts "eco: [llength $moved_insts] constant output cells moved"

# Port register leaf buffers
set core_period [get_property [get_clocks core_clk] period]
set port_limit [expr {max(0.05 * $core_period, 30.0)}]
set port_guard 8.0
set latencies [register_latencies slow]
set total 0.0
dict for {name entry} $latencies {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / max([dict size $latencies], 1)}]
set leaf_buffers 0
set leaf_buffer_insts {}
foreach name [dict keys [port_registers]] {
  if {![dict exists $latencies $name]} {
    continue
  }
  lassign [dict get $latencies $name] pin latency
  set offset [expr {$latency - $mean}]
  if {$offset >= -($port_limit - $port_guard)} {
    continue
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  incr leaf_buffers
  # The command appends a number of its own to both names.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins $pin -location [list [to_um [$box xMin]] [to_um [$box yMin]]] \
    -buffer_name eco_port_leaf -net_name eco_port_leaf_net]]
  $buffer setDoNotTouch 1
  lappend leaf_buffer_insts $buffer
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "eco: port register %s %.1f ps from the mean %.1f ps at SS, leaf buffer %s" \
          $name $offset $mean [$buffer getName]]
}
puts "eco: $leaf_buffers port register leaf buffers"

# ELECTRICAL
# Slew and capacitance misses on the extracted wires.
repair_design -verbose

# HOLD
# The HB delay cells are freed for hold only, with 10 ps of setup kept on
# the paths that they lengthen.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5.0 -setup_margin 10.0 -verbose
set_dont_use $hold_cells

# The leaf buffers were kept from the repair; global_connect skips a cell
# that is marked so, and would leave their supply pins open.
foreach buffer $leaf_buffer_insts {
  $buffer setDoNotTouch 0
}

# PLACE THE CHANGES
# Every instance that kept its footprint stays where it is: it is locked
# around the legalization and placed again after it, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved_insts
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
# Only nets whose pins, or whose pins' cells, moved or changed footprint
# lose their wires; the next stage routes them inside the global routes that
# the incremental global route gives them.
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
set new_insts 0
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name]} {
    incr new_insts
  }
}
# The router also needs access to the pins of the cells beside a new or
# moved cell: a trial on backend-11 stopped seven minutes into the first
# pass with DRT-1231 on a flop's scan enable beside a slew buffer. The
# signal nets of the cells in the same row within 0.3 um of a changed cell
# lose their wires too (2 um all round took 8,497 nets for 123 cells).
# Clock nets keep theirs.
set bin_size [um 5.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
}
set changed_insts {}
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name] || [lrange [dict get $instances_before $name] 1 end] ne [lrange $key 1 end]
      || [[$block findInst $name] getMaster] ne [[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]]} {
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
puts "eco: [llength $changed_insts] changed cells, [dict size $neighbour_nets] more nets beside them"
lappend touched_nets {*}[dict values $neighbour_nets]

set unrouted 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $new_insts new instances, [llength $touched_nets] nets touched, wires taken off $unrouted"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# Timed with the extraction on untouched nets and the estimate on the
# touched ones; a new estimate of every net would replace the extraction.
report_corners 11_eco
save_backend 11_eco
