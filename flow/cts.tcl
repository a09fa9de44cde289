source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
read_backend_constraints
set_dont_use $backend_dont_use

# LEGALIZE
# The front end stops at global placement. The tree is built and its
# arrivals judged on legal places, since the port registers in the strip
# under the south macros move up to 20 um when legalized.
detailed_placement

# SRAM CLOCK PINS
# Left on core_clk, the 22 SRAMs get a macro tree of their own that clocks
# them well before their registers, and hold repair then pays for the gap on
# every SRAM input. They are taken off before the tree is built and hung on
# the nearest register leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend sram_clocks [list $iterm $net]
    }
  }
}
foreach entry $sram_clocks {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# TREE
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Gated branches whose registers spread over 60 um or more have leaf wires
# that alone give up to 120 ps of clock slew at any corner. Buffering clock
# wires over 80 um brings the worst to about 80 ps at SS without moving the
# skew; at 40 um the skew rose from 75 to 175 ps.
repair_clock_nets -max_wire_length 80

# LEAF SPLIT
# Gated branches keep one guest's or one slot's registers in strips up to
# 150 um long, and the tree builder often serves a tight group from a leaf
# buffer tens of um away. The leaf buffers are BUFx12f with sharp edges, so
# the slew at the registers is the leaf wire's. A leaf over the limit is cut
# in halves along its longer side until each part spans at most 24 um, and
# each part gets a buffer of the leaf's size at its centre, fed from the
# same parent net, so its registers keep their depth in the tree. The long
# wire moves to the parent net, whose loads are buffer inputs.
set leaf_slew_limit 40.0
set leaf_span_limit 24.0

proc split_sinks {sinks} {
  global leaf_span_limit
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [to_um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $sinks] < 2 || max($width, $height) <= $leaf_span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
            [split_sinks [lrange $sorted $half end]]]
}

proc centre_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc leaf_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [to_um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# A leaf that spans more than the limit is cut whatever its estimated slew.
# The router detours clock wires in the crowded guest rows: one leaf of nine
# loads in 23 x 25 um (u_guest/g_guest[5], 22 ps at SS on the estimate) was
# routed with 111 um of wire and reached 83 ps at TT.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_leaves {}
set judged {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[dict exists $judged [$net getName]] || $driver eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[get_property $pin slew_max] > $leaf_slew_limit || [leaf_span $net] > $leaf_span_limit} {
    dict set slow_leaves [$net getName] $net
    dict set judged [$net getName] 1
  }
}

set split_buffers 0
dict for {name net} $slow_leaves {
  set leaf_buffer [[$net getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set parts [split_sinks $sinks]

  # The leaf buffer keeps the part nearest to it and moves to its centre.
  lassign [$leaf_buffer getLocation] buffer_x buffer_y
  set kept 0
  set kept_distance -1
  for {set i 0} {$i < [llength $parts]} {incr i} {
    lassign [centre_of [lindex $parts $i]] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$kept_distance < 0 || $distance < $kept_distance} {
      set kept $i
      set kept_distance $distance
    }
  }
  $leaf_buffer setLocation {*}[centre_of [lindex $parts $kept]]

  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $kept} {
      continue
    }
    set part [lindex $parts $i]
    incr split_buffers
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_split_$split_buffers]
    set part_net [odb::dbNet_create $block clknet_split_$split_buffers]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $part_net
    foreach sink $part {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $part_net
    }
    $buffer setLocation {*}[centre_of $part]
    $buffer setPlacementStatus PLACED
  }
}
puts "cts: [dict size $slow_leaves] leaves over $leaf_slew_limit ps or $leaf_span_limit um cut, $split_buffers buffers added"

# SRAMS ON THE REGISTER TREE
# Each SRAM takes its clock from a buffer of its own, placed just outside
# the macro beside its clock pins and driven from the net above the nearest
# register leaf, so it is
# clocked at the depth of the registers beside it. Its clock pins load
# 25 fF each, which would slow a shared leaf for every register on it.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[string match SDF* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set pins_of {}
foreach entry $sram_clocks {
  lassign $entry iterm net
  dict lappend pins_of [[$iterm getInst] getName] $entry
}

set leaves_of {}
set sram_buffers 0
dict for {macro entries} $pins_of {
  set net [lindex $entries 0 1]
  set key [$net getName]
  if {![dict exists $leaves_of $key]} {
    dict set leaves_of $key [leaf_nets $net]
  }
  set leaves [dict get $leaves_of $key]
  if {![llength $leaves]} {
    error "cts: no register leaf under $key for $macro"
  }

  set pin_box [[lindex $entries 0 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr sram_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_buffers]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  foreach entry $entries {
    [lindex $entry 0] connect $sram_net
  }
  set macro_box [[[lindex $entries 0 0] getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - [um 3.0]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [um 1.0]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.1f um from the nearest leaf" $macro \
    [$buffer getName] [$parent getName] [to_um $best_distance]]
}

# BRANCH BALANCE
# The tree builder balances the gated branches against the free ones on its
# own delay model, and at SS the mean arrivals of the gate groups came out
# 74 ps apart, from 359 ps (the trap record gate, behind one of its delay
# buffers) to 434 ps (guest head gates, behind seven). The branches are
# balanced again on the timer's SS arrivals, a few rounds at most, into a
# window whose top is a high percentile of the arrivals, so that a few late
# registers do not set it. A branch with a sink before the window gets a
# delay buffer at its input, as high in the tree as its latest sink allows,
# so one buffer in front of a gate serves all of its registers. Late
# branches are left as they are: moved up onto a shared upper net, a branch
# took that net's long wire and came out later still.
set balance_percentile 0.99
set balance_window 24.0                ;# ps
set balance_step 10.0                  ;# ps, least shortfall worth a buffer
set balance_rounds 4

# Delay cells by their SS delay from the kit's tables at 20 ps input slew
# and 1.44 fF of load, about what a gate's clock pin and a short wire give.
set delay_cells {BUFx3_ASAP7_75t_L 21.0 BUFx2_ASAP7_75t_L 25.0 BUFx5_ASAP7_75t_L 27.0 BUFx4_ASAP7_75t_L 32.0}

proc slow_arrival {pin clock} {
  dict for {key times} [clock_arrivals [lindex [$pin vertices] 0]] {
    if {$key eq [list slow $clock]} {
      return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
    }
  }
  return ""
}

# The clock input of a tree cell.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# Sinks of one clock with their SS arrival, and the tree above them: the
# parent of each sink and tree cell is the cell that drives its clock input.
proc clock_tree_of {clock} {
  global tree_parent tree_children tree_sinks
  array unset tree_parent
  array unset tree_children
  set tree_sinks {}
  foreach pin [all_registers -clock_pins] {
    set arrival [slow_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set tree_sinks $iterm $arrival
    set node $iterm
    while {![info exists tree_parent($node)]} {
      set driver [[$node getNet] getFirstOutput]
      if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
        set tree_parent($node) ""
        lappend tree_children() $node
        break
      }
      set parent [clock_input [$driver getInst]]
      set tree_parent($node) $parent
      lappend tree_children($parent) $node
      set node $parent
    }
  }
}

# Earliest and latest sink arrival under each node.
proc arrival_span {node} {
  global tree_children tree_sinks span
  if {[dict exists $tree_sinks $node]} {
    set arrival [dict get $tree_sinks $node]
    set span($node) [list $arrival $arrival]
    return $span($node)
  }
  set early 1e9
  set late -1e9
  foreach child $tree_children($node) {
    lassign [arrival_span $child] child_early child_late
    set early [expr {min($early, $child_early)}]
    set late [expr {max($late, $child_late)}]
  }
  set span($node) [list $early $late]
  return $span($node)
}

# Top down: an early branch takes the delay cell that brings its earliest
# sink into the window without taking its latest past the top, or the most
# it can take, and its children take the rest.
proc plan_branch {node added} {
  global tree_children span balance_top balance_window balance_step delay_cells delays
  lassign $span($node) early late
  set early [expr {$early + $added}]
  set late [expr {$late + $added}]
  set short [expr {$balance_top - $balance_window - $early}]
  set room [expr {$balance_top - $late}]
  set cell ""
  if {$short >= $balance_step} {
    foreach {master delay} $delay_cells {
      if {$delay > $room} {
        continue
      }
      if {$cell eq "" || ($cell_delay < $short && $delay > $cell_delay)
          || ($delay >= $short && $delay < $cell_delay)} {
        set cell $master
        set cell_delay $delay
      }
    }
  }
  if {$cell ne ""} {
    lappend delays $node $cell
    set added [expr {$added + $cell_delay}]
  }
  if {[info exists tree_children($node)]} {
    foreach child $tree_children($node) {
      plan_branch $child $added
    }
  }
}

proc insert_delay {iterm master_name} {
  global block delay_buffers
  incr delay_buffers
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_delay_$delay_buffers]
  set delay_net [odb::dbNet_create $block clknet_delay_$delay_buffers]
  $delay_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delay_net
  $iterm connect $delay_net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# The new buffers are legalized before any arrival is judged.
detailed_placement

set_propagated_clock [all_clocks]
set delay_buffers 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  for {set round 0} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    clock_tree_of $clock
    set arrivals [lsort -real [dict values $tree_sinks]]
    if {$round == 0} {
      set balance_top [lindex $arrivals [expr {int($balance_percentile * ([llength $arrivals] - 1))}]]
    }
    puts [format "cts: %s round %d, %d sinks at SS from %.1f to %.1f ps, mean %.1f, window %.1f to %.1f" \
      $clock $round [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [expr {$balance_top - $balance_window}] $balance_top]
    if {$round == $balance_rounds} {
      break
    }

    array unset span
    set delays {}
    foreach root $tree_children() {
      arrival_span $root
      plan_branch $root 0.0
    }
    foreach {iterm master_name} $delays {
      insert_delay $iterm $master_name
    }
    puts "cts: [expr {[llength $delays] / 2}] delay buffers"
    if {![llength $delays]} {
      break
    }
    detailed_placement
  }
}
puts "cts: $delay_buffers delay buffers in all"
estimate_parasitics -placement

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# PORT BUDGETS
# The SDC is read again with the tree in place, so each port's delay counts
# from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_backend_constraints
estimate_parasitics -placement

report_cts -out_file $reports/7_cts_tree.rpt
report_clock_skew -setup -digits 1 > $reports/7_cts_skew.rpt
report_clock_latency -digits 1 > $reports/7_cts_latency.rpt
report_corners 7_cts
write_clock_facts 7_cts

save_backend 7_cts
