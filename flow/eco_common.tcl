# LAYERS
# As at global route, so that the incremental global route of the touched
# nets sees the same resources.
proc eco_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5-M7 0.10
  if {![grt::have_routes]} {
    error "eco: the database has no global routes"
  }
}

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

# THRESHOLD SWAP LIST
# One line of a swap list. Each swap must find its cell with the master that
# the list names, or the list belongs to another database. The cells of the
# list count as kept and are locked in place around the legalization, so a
# master of another size is refused (tests/eco_swap_fit.tcl).
proc eco_swap {name before after} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "eco: $name is not a $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "eco: $after does not fit the place of $before ($name)"
  }
  $inst swapMaster $master
}

# LEGALIZATION
# Cells in the given list stay where they are around a legalization.
proc lock_insts {insts} {
  foreach inst $insts {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# The placement check after a legalization. When it fails, the check's
# report (the failing cells by kind, as JSON) and the database as it stood
# are kept beside the stage's files for reading, and the stage still stops.
proc check_eco_placement {name} {
  global reports backend_dir
  file delete -force $reports/${name}_placement.json $backend_dir/${name}_placement_failed.odb
  if {[catch {check_placement -verbose -report_file_name $reports/${name}_placement.json} message]} {
    write_db $backend_dir/${name}_placement_failed.odb
    puts "eco: the placement check failed; its report is $reports/${name}_placement.json and the database $backend_dir/${name}_placement_failed.odb"
    error $message
  }
}

proc placed_insts {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  return $placed
}

# Placed cells that were there before and kept their width, less those
# named in the second list.
proc kept_insts {instances_before {excluded {}}} {
  set kept {}
  foreach inst [placed_insts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && $name ni $excluded
        && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [lindex [dict get $instances_before $name] 0]] getWidth]} {
      lappend kept $inst
    }
  }
  return $kept
}

# Signal nets with more than one pin and no wire.
proc open_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# NETS TO ROUTE AGAIN
# Signal nets whose pins, or whose pins' cells, moved or changed footprint.
proc touched_nets {nets_before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# The router also needs access to the pins of the cells beside a new or
# moved cell: a trial on backend-11 stopped seven minutes into the first
# pass with DRT-1231 on a flop's scan enable beside a slew buffer. The
# signal nets of the cells in the same row within 0.3 um of a changed cell
# lose their wires too (2 um all round took 8,497 nets for 123 cells).
# Clock nets keep theirs. Nets already in the touched list are left out.
proc neighbour_nets {changed_insts touched} {
  set bin_size [um 5.0]
  set bins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
  }
  set reach [um 0.3]
  set neighbours {}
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
              dict set neighbours [$net getName] $net
            }
          }
        }
      }
    }
  }
  foreach net $touched {
    dict unset neighbours [$net getName]
  }
  return [dict values $neighbours]
}

proc take_wires_off {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
