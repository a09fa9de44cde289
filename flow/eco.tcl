source $::env(PROJECT_ROOT)/flow/backend.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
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

eco_layers

# THRESHOLD SWAPS
# The list that flow/eco_swap.tcl chose on this database's extraction,
# applied by eco_swap (flow/eco_common.tcl).
source $backend_dir/11_swap.tcl

set open_nets [open_net_count]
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
lock_insts [placed_insts]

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
lock_insts [kept_insts $instances_before $moved_insts]
check_eco_placement 11_eco
global_connect

# CLOCK TRUNK RULES
# The tree builder gives the trunk nets a non-default rule of double
# spacing. The first detailed route tapers it to the default rule at the
# pins; an ECO route that rips up and routes a trunk again does not, and
# leaves M2 wires at the pins of the trunks' buffers too close to the M2
# supply rails (run mend-1: 43 spacing violations and a short after the
# ECO route, which only a fix round and a second ECO route removed). The
# trunks keep their routed wires and take the default rule from here on,
# like every other net, before the ECO route.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: $ndr_nets clock nets lose their non-default rule"

# ROUTE THE CHANGES
# Only nets whose pins, or whose pins' cells, moved or changed footprint
# lose their wires; the next stage routes them inside the global routes that
# the incremental global route gives them.
set touched_nets [touched_nets $nets_before]
set new_insts 0
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name]} {
    incr new_insts
  }
}
set changed_insts {}
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name] || [lrange [dict get $instances_before $name] 1 end] ne [lrange $key 1 end]
      || [[$block findInst $name] getMaster] ne [[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]]} {
    lappend changed_insts [$block findInst $name]
  }
}
set neighbours [neighbour_nets $changed_insts $touched_nets]
puts "eco: [llength $changed_insts] changed cells, [llength $neighbours] more nets beside them"
lappend touched_nets {*}$neighbours

set unrouted [take_wires_off $touched_nets]
puts "eco: $new_insts new instances, [llength $touched_nets] nets touched, wires taken off $unrouted"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# Timed with the extraction on untouched nets and the estimate on the
# touched ones; a new estimate of every net would replace the extraction.
report_corners 11_eco
save_backend 11_eco
