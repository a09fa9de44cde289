source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use

# TIMING ECO ON THE ROUTED DATABASE
# The routed base's own extraction reads setup at SS 96 ps worse than the
# global-route estimate on the same netlist: the guest register read selects
# drive chains of BUFx2 with ten loads each, whose routed wires load them
# with 30 to 45 fF and 200 ps slews (runs/backend-10.rst). One round here
# takes the routed wires' parasitics, repairs the clock leaf of any port
# register that the tree left early, then setup and hold, places only the
# new and resized cells, and routes only the nets that they touch.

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

# PARASITICS
# Untouched nets keep the extraction of their routed wires. A net that the
# repair changes is estimated from its new global route, which is why the
# estimate is made first: it sets the source that the repair falls back on.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {name} {
  global backend_dir platform_dir
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $backend_dir/$name.spef
  read_spef -corner slow $backend_dir/$name.spef
  read_spef -corner fast $backend_dir/$name.spef
}
read_routed_parasitics 11_eco_in
report_corners 11_eco_in

# SNAPSHOT
# Each instance's master, place and orientation, and each signal net's pins,
# before any change: the nets whose pins differ afterwards are routed again.
proc instance_key {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                    [instance_key [$iterm getInst]]]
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
# clock's mean arrival at every corner. The tree hung backend-10's
# u_fetch/r_data_q[7] on an upper branch next to the leaf buffers, 56.3 ps
# before the mean at SS against 46.3 allowed. A register more than 8 ps
# inside the limit before the mean gets a buffer of its own in front of its
# clock pin, which delays it by one buffer stage (about 20 ps at SS).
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
# Sign-off read 796 pins over the kit's 320 ps slew limit at SS on the
# routed base, up to 551 ps: the repair before routing saw estimated wires.
# 10% of margin covers the estimate that the touched nets get here.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# SETUP AND HOLD
# The same margins as the repair after the tree: 37 ps of setup for the
# faster revision's 888.9 ps, hold at 15 ps with the HB delay cells freed
# and 20 ps of setup kept on the paths that hold buffers lengthen.
repair_timing -setup -setup_margin 37.0 -repair_tns 100 -verbose
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15.0 -setup_margin 20.0 -verbose
set_dont_use $hold_cells

# The leaf buffers were kept from the repair; global_connect skips a cell
# that is marked so, and would leave their supply pins open.
foreach buffer $leaf_buffer_insts {
  $buffer setDoNotTouch 0
}

# PLACE THE CHANGES
# Every instance that kept its master stays where it is: it is locked around
# the legalization and placed again after it, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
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
# The nets whose pins, or whose pins' cells, changed get new global routes.
# The detailed router did not route such a database incrementally: on
# backend-10 with 2,364 touched nets and the other 83,664 nets' wires in
# place, its first pass counted 3.5 million violations at 80% after 17
# minutes at 40 GB, where the block's first full route had counted 25,459
# after its whole first pass. So every signal net loses its wires and keeps
# its global route, and the next stage routes the whole block from those.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
    incr touched
  }
}
set new_insts 0
dict for {name key} [snapshot_instances] {
  if {![dict exists $instances_before $name]} {
    incr new_insts
  }
}
puts "eco: $new_insts new instances, $touched nets touched"
global_route -end_incremental

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: wires taken off $unrouted signal nets"

# POWER GRID
# Sign-off read 17.6% of static drop on VDD and 16.4% on VSS on backend-10
# (at most 2%), fed at the specification's points, one every 50 um a rail on
# the M9 straps. The median cell saw 25 mV, so the grid missed everywhere.
# The grid of flow/pdn.tcl was rebuilt on backend-10's routed database with
# denser upper straps and read again by sign-off's IR group
# (runs/backend-11.rst). With no signal wire left, the grid is rebuilt
# here before the block is routed again:
# - M7 every 10.8 um (was 21.6), M8 and M9 every 5 um (was 25), so that the
#   current from a feed point spreads before it comes down;
# - M6 every 5.4 um (was 10.8), and the macros' own M5 straps every 2.7 um
#   (was 5.4): a macro's current enters at its middle M4 stripe and had to
#   run along it and along one M5 strap to the next M6 strap, and the
#   command buffers read 30 to 40 mV with the upper straps alone. M6 straps
#   in the macro grid itself left four of the command buffers unconnected.
# M1, M2 and the core's M5 keep the pitches of flow/pdn.tcl. Global route
# used 27% of M6 and 4% of M7 on backend-9, so the straps' extra 6% of M6
# and 6% of M7 tracks leave room.
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
global_connect
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

# GLOBAL ROUTE AGAIN
# The new straps take tracks on M5 to M7, so every net is routed globally
# again with the settings of flow/global_route.tcl, and without
# -allow_congestion, so that overflow stops the stage.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/11_eco_congestion.rpt -verbose
estimate_parasitics -global_routing

# The detailed route is a stage of its own (flow/eco_route.tcl), so that a
# repair can be judged before it is routed. Timed here on the new global
# routes.
report_corners 11_eco
save_backend 11_eco
