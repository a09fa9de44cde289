source $::env(PROJECT_ROOT)/flow/common.tcl
load_stage 5_scan
set block [ord::get_db_block]
read_constraints

# FIRST PLACEMENT
# Wirelength only, to give the chains their order. The target density sits
# just above the 37% that the cells fill of the free core. At 0.55 the placer
# packed the guest state and retire into the middle, the tree and repair
# added 27% more cells there, and detailed routing had not converged after
# three passes and 2.5 hours (runs/backend-7.rst).
set density 0.45
global_placement -density $density -skip_io

# SCAN CHAINS
# Chain 15 holds the rr_clk flops. The core_clk flops are ordered along
# serpentine bands and cut into 15 chains of equal length. SDFH has only QN,
# so every stage inverts the shifted data.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set domain_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain_of $inst [clock_root [$inst findITerm CLK]]
  }
}

# A synchroniser's first stage takes D from an asynchronous reset pin or from
# a flop of the other clock. No chain may end on one.
proc first_stage {inst} {
  global domain_of
  # A repair buffer can stand between the far flop and the first stage, so
  # the synchroniser's own stage names count too.
  if {[string match {*sync_stage1*} [$inst getName]] || [string match {*rst_stage1_n*} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_core_n rst_ring_n}} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $domain_of $source]
                && [dict get $domain_of $source] ne [dict get $domain_of $inst]}]
}

proc serpentine {insts bands} {
  set die [[ord::get_db_block] getDieArea]
  set band_height [expr {double([$die dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Flops behind one clock gate stay together in a chain. A shift path from
# one gated branch into another crosses the skew between them, up to 100 ps
# at FF after the tree, and each such SI pin then needs a chain of hold
# buffers. Groups follow the serpentine by their centre, and the flops of a
# group follow it by place.
proc gate_order {insts bands} {
  set die [[ord::get_db_block] getDieArea]
  set band_height [expr {double([$die dy]) / $bands}]
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock_net members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {round($x / [llength $members])}]
    set y [expr {$y / [llength $members]}]
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $clock_net $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order {*}[serpentine [lindex $entry 3] $bands]
  }
  return $order
}

# Move a first stage off the end of a chain.
proc safe_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      set last [lindex $chain end]
      lset chain end [lindex $chain $i]
      lset chain $i $last
      return $chain
    }
  }
  error "scan: a chain holds only synchroniser first stages"
}

set core_flops {}
set ring_flops {}
set other_flops {}
dict for {inst root} $domain_of {
  switch -- $root {
    core_clk { lappend core_flops $inst }
    rr_clk { lappend ring_flops $inst }
    default { lappend other_flops [$inst getName] }
  }
}
if {[llength $other_flops]} {
  error "scan: flops on no known clock: [join [lrange $other_flops 0 9] {, }]"
}

set core_order [gate_order $core_flops 30]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [safe_end [lrange $core_order $first $last]]
}
lappend chains [safe_end [gate_order $ring_flops 6]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $flow_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm scan_out\[$chain\]]
  $out disconnect
  $out connect $previous
  set clock [expr {$chain == 15 ? "rr_clk" : "core_clk"}]
  puts $report "chain $chain clock $clock length [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "scan: [llength $core_flops] core_clk flops in 15 chains, [llength $ring_flops] rr_clk flops in chain 15"

# TIMING-DRIVEN PLACEMENT
# Placed again from the start with the chains in, against the SS corner.
global_placement -density $density -skip_io -timing_driven

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# TIES
# One tie cell beside each constant input, in place of one tie whose net
# crosses a whole unit to the SRAM pins it holds.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# PORT BUFFERS
# buffer_ports leaves out the clock ports and the inputs that case analysis
# holds, so scan_en and scan_mode get their buffer by hand at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

foreach name {scan_en scan_mode} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# ELECTRICAL REPAIR
# Buffer the high-fanout nets and fix slew and capacitance, as the report's
# timing needs; timing repair is left to the later stages. repair_design
# skips a net that case analysis holds, and scan_en reaches every scan flop
# and clock gate, so both test inputs are released for this step and a
# fanout limit shapes their trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP REPAIR
# Sizing, Vt swaps and buffering at SS with ideal clocks, then legal rows.
# Hold waits for the clock tree, where the real arrivals are known.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement
global_connect

save_stage 6_place
