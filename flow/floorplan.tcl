source $::env(PROJECT_ROOT)/flow/common.tcl

read_views
read_slow_corner
read_verilog $flow_dir/1_synth.v
link_design linen_cfe
set block [ord::get_db_block]

# OUTLINE
# Fixed at RTL freeze. The 1.5:1 core was sized for 48% utilization from the
# synthesized netlist (10,827.7 um2 of cells, flops at their scan area, and
# 13,786.2 um2 of macros) plus the keep-out, and later netlists keep it.
set die_width 285.66
set die_height 191.16
set core_margin 1.08
set core_width 283.5
set core_height 189.0
set keepout_size 45.0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]

# KEEP-OUT
# The northeast corner of the die belongs to the process monitor and the
# thermal sensor: no rows, a hard placement blockage and an obstruction on
# every metal and cut layer.
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set keepout [list [um $keepout_x0] [um $keepout_y0] [um $die_width] [um $die_height]]

odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# MACROS
# Every signal pin is on the macro's west edge: R0 and MX face west, MY and
# R180 face east. Facing pairs share one pin channel.
set pair_channel 10.0
set south_strip 10.8
set north_gap 3.0

# place_macro snaps pins to tracks, which can push a macro flush with the
# core edge just past it: step it back in by one M4 pitch at a time.
proc place_at {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  for {set step 0} {$step < 8} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin]} {
      set x [expr {$x + 0.048}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - 0.048}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.048}]
    } elseif {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } else {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: [$inst getName] does not fit inside the core at $x $y"
}

proc macro_width {inst} {
  return [to_um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [to_um [[$inst getMaster] getHeight]]
}

proc require_count {what list count} {
  if {[llength $list] != $count} {
    error "floorplan: expected $count $what, found [llength $list]"
  }
}

proc place_pairs {insts x y east_orient west_orient channel} {
  foreach {left right} $insts {
    place_at $left $x $y $east_orient
    set x [expr {$x + [macro_width $left] + $channel}]
    place_at $right $x $y $west_orient
    set x [expr {$x + [macro_width $right]}]
    lappend ::pair_channels [list [expr {$x - [macro_width $right] - $channel}] $y \
      [expr {$x - [macro_width $right]}] [expr {$y + [macro_height $right]}]]
  }
  return $x
}

set pair_channels {}

set tables [macros_of fakeram7_64x256]
require_count "64x256 tables" $tables 2
set ring_table [macros_named fakeram7_64x256 {*ringtab*}]
set trap_log [macros_named fakeram7_64x256 {*trap*}]
if {[llength $ring_table] != 1 || [llength $trap_log] != 1} {
  error "floorplan: ring table and trap log not told apart: [lmap i $tables {$i getName}]"
}

set buffers [macros_of fakeregfile_128x64]
require_count "command buffer banks" $buffers 8

set banks [macros_of fakeram_256x64]
require_count "bitmap banks" $banks 12
set stream_banks [macros_named fakeram_256x64 {*stream*}]
set domain_banks [macros_named fakeram_256x64 {*domain*}]
if {[llength $stream_banks] != 8 || [llength $domain_banks] != 4} {
  # Without names the lookup lists its eight stream banks first.
  set stream_banks [lrange $banks 0 7]
  set domain_banks [lrange $banks 8 11]
}

# West column: ring table in the southwest and the trap log above it, both
# facing east toward the fetch engine and the trap logic. The trap log's
# lowest read-data pin lies 48 nm above its edge, and M4's wide-metal
# spacing to the ring table's obstruction is 72 nm, so the two are kept four
# M4 pitches apart. No cell row fits in that gap.
set column_gap 0.192
set table_y [expr {$core_y0 + $south_strip}]
place_at $ring_table $core_x0 $table_y MY
place_at $trap_log $core_x0 [expr {$table_y + [macro_height $ring_table] + $column_gap}] MY
set column_top [expr {[to_um [[$trap_log getBBox] yMax]]}]
puts [format "floorplan: ring table to trap log gap %.3f um" \
  [to_um [expr {[[$trap_log getBBox] yMin] - [[$ring_table getBBox] yMax]}]]]

# South row: command buffer pairs, then domain bank pairs toward the southeast.
set x [expr {$core_x0 + [macro_width $ring_table] + $pair_channel}]
lappend pair_channels [list [expr {$x - $pair_channel}] $table_y $x [expr {$table_y + [macro_height $ring_table]}]]
set x [place_pairs $buffers $x $table_y MY R0 $pair_channel]
set x [expr {$x + $pair_channel}]
set south_row_end [place_pairs $domain_banks $x $table_y MY R0 $pair_channel]

# North row: stream bank pairs flush with the top edge, ending at the keep-out.
set north_width [expr {4 * (2 * [macro_width [lindex $stream_banks 0]] + $pair_channel)}]
set north_x [expr {$keepout_x0 - $north_gap - $north_width}]
set north_y [expr {$core_y1 - [macro_height [lindex $stream_banks 0]]}]
place_pairs $stream_banks $north_x $north_y R180 MX $pair_channel

if {$south_row_end > $core_x1 || $north_x < $core_x0 + [macro_width $trap_log]} {
  error "floorplan: macro rows do not fit the core"
}

# CHANNELS
# Soft blockages keep global placement out of the pin channels, so their
# routing tracks stay free; legalization and repair may still use them.
foreach channel $pair_channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

# PINS
# Signals leave on M4 (east and west edges) and M5 (north and south edges).
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $patterns"
  }
  return $names
}

set west_low [expr {$column_top + 2.0}]
set west_high [expr {$die_height - 2.0}]
set east_high [expr {$keepout_y0 - 2.0}]
set north_middle [expr {$die_width / 2.0}]
set north_east_end [expr {$keepout_x0 - 2.0}]

set_io_pin_constraint -region bottom:* -pin_names [ports_matching {axi_*}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [ports_matching {db_* trap_*}]
set_io_pin_constraint -region right:2.0-$east_high -pin_names [ports_matching {cmd_*}]
set_io_pin_constraint -region top:2.0-[expr {$north_middle - 10.0}] \
  -pin_names [ports_matching {rr_* rst_ring_n}]
set_io_pin_constraint -region top:[expr {$north_middle - 8.0}]-[expr {$north_middle + 8.0}] \
  -pin_names [ports_matching {core_clk rst_core_n}]
set_io_pin_constraint -region top:[expr {$north_middle + 10.0}]-$north_east_end \
  -pin_names [ports_matching {scan_*}]
place_pins -hor_layers M4 -ver_layers M5

save_stage 2_floorplan
puts [format "floorplan: utilization target %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_size * $keepout_size)}]]
