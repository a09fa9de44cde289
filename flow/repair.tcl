source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_backend_constraints
set_dont_use $backend_dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Legalization at the tree stage spread the loads of the scan_en tree that
# the front end built, and its BUFx2 with 32 loads went from 260 to 373 ps of
# slew against the kit's 320. The repair is run again on the legal places,
# with the test inputs released from case analysis as in the front end and
# with 20% of margin for the routed wires.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# CLOCK TREE
# Setup repair swapped 37 tree buffers to SLVT on the first try, which
# pulled the register mean 21 ps earlier at SS and brought a port register
# to the edge of its limit. The tree's buffers are kept as the tree stage
# left them. Clock gates stay free, since buffers go in front of their
# enables, and their cell is on the don't-use list.
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      break
    }
  }
}

# SETUP
# Repaired at both corners together, with 37 ps of margin so that most paths
# keep positive slack at the faster revision's 888.9 ps. The share of
# failing endpoints that it works on bounds its time.
set setup_margin 37.0
set hold_margin 15.0
repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(REPAIR_MAX_ITERATIONS) \
  -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# HOLD
# The fast corner binds. The misses are SRAM inputs, which need 50 ps of hold
# at every corner, port inputs whose minimum delay of 0 counts from the mean
# arrival, and paths between gated branches. Hold buffers may not take setup
# slack on paths that still pass.
# An SRAM data input misses by up to 72 ps at FF after the tree. With BUFx2
# alone the repair put in 6,368 buffers, 1,500 of them in a 20 um square at
# the trap RAM's pin edge, which the cells then filled to 100%, and the first
# detailed-route pass left 51,194 violations, mostly on M2
# (runs/backend-8.rst). The kit's HB delay cells, barred everywhere else by
# the platform's *xp* rule, are freed for hold repair alone. They cut the
# hold buffers to 2,722, but with no setup margin one HB4xp67 (87 ps at SS)
# went in front of a guest flop whose other loads lie on the fetch pick, and
# setup at SS fell from +24.9 to +1.4 ps. Hold buffers keep 20 ps of setup.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 20.0 -verbose
set_dont_use $hold_cells

# SLVT BUDGET
# repair_timing swaps Vt without a limit. The base revision keeps SLVT under
# 25% of the cells, so the ECO rounds have room under the 35% cap: SLVT cells
# with the most setup slack go back to their LVT twin until the share fits.
set slvt_target 0.24
proc slvt_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc standard_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

set slvt [slvt_cells]
set excess [expr {[llength $slvt] - int($slvt_target * [standard_cells])}]
puts "repair: [llength $slvt] SLVT cells of [standard_cells], $excess over [expr {100 * $slvt_target}]%"
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [expr {min($slack, [sta::time_sta_ui [get_property $pin slack_max]])}]
      }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "repair: $swapped SLVT cells back to LVT"
  estimate_parasitics -placement
}

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_corners 8_repair
write_clock_facts 8_repair

save_backend 8_repair
