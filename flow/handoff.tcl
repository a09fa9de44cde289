source $::env(PROJECT_ROOT)/flow/common.tcl
read_views
read_db $::env(HANDOFF_INPUT)
set block [ord::get_db_block]
set view $::env(HANDOFF_VIEW)

# KEEP-OUT
# The floorplan obstructs the northeast keep-out on every layer for the
# block's own router. The parent owns that area, so those obstructions are
# taken out of this session's copy before the abstract is written.
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {$keepout eq ""} {
  error "handoff: no keep-out obstruction at the northeast corner"
}
lassign $keepout keepout_x0 keepout_y0
puts [format "handoff: keep-out from (%.3f, %.3f) um to the northeast corner" \
  [to_um $keepout_x0] [to_um $keepout_y0]]

# ABSTRACT
# The supply pins are the M9 straps of VDD and VSS, which the database holds
# as special block pins, so they come into the abstract with the signals.
write_abstract_lef $view.lef.tmp

set lef [open $view.lef.tmp]
set pin_names {}
set inside 0
set scale [$block getDbUnitsPerMicron]
while {[gets $lef line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    lappend pin_names $name
  } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    if {$x1 * $scale > $keepout_x0 && $y1 * $scale > $keepout_y0} {
      incr inside
    }
  }
}
close $lef
foreach supply {VDD VSS} {
  if {$supply ni $pin_names} {
    error "handoff: the abstract has no pin $supply"
  }
}
if {$inside > 0} {
  error "handoff: $inside shapes of the abstract lie in the keep-out"
}
file rename -force $view.lef.tmp $view.lef
puts "handoff: abstract with [llength $pin_names] pins, none of its shapes in the keep-out"

# PIN ORDER
# One line a signal pin at the centre of its first shape. The edge is the
# die edge nearest to that centre.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    error "handoff: [$bterm getName] has no pin shape"
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    N [expr {[$die yMax] - $y}] \
    S [expr {$y - [$die yMin]}] \
    E [expr {[$die xMax] - $x}] \
    W [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {N S} ? $x : $y}]
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] [to_um $x] [to_um $y]]
}

set csv [open $view.pins.csv.tmp w]
puts $csv "name,edge,layer,x_um,y_um"
foreach pin [lsort -index 1 -integer [lsort -index 2 -dictionary $pins]] {
  lassign $pin edge along name layer x y
  lappend by_edge($edge) [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
foreach edge {N E S W} {
  if {[info exists by_edge($edge)]} {
    puts $csv [join $by_edge($edge) \n]
    puts "handoff: [llength $by_edge($edge)] pins on edge $edge"
  }
}
close $csv
file rename -force $view.pins.csv.tmp $view.pins.csv
