# THRESHOLD SWAP CHOICE
# The resizer's threshold swap, with every change of footprint undone: the
# swap sequence also sizes a few cells up and once took a hold delay cell
# for a buffer, and those would need legalization and new wires. A cell so
# undone is kept from the next pass. Each undo puts the cell's master back,
# so what stands after the last pass holds threshold swaps alone, even when
# that pass still had changes of footprint to undo; the paths behind those
# cells keep what the earlier passes found. Returns the swaps as lists of
# instance, master before and master after.
proc footprint {master} {
  regsub {_ASAP7_75t_\w+$} $master {} base
  return $base
}

proc choose_threshold_swaps {margin} {
  set block [ord::get_db_block]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin $margin -repair_tns 100 -verbose
    set reverted 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters_before $name]} {
        error "swap choice: the repair added $name"
      }
      set before [dict get $masters_before $name]
      if {$before ne $master && [footprint $before] ne [footprint $master]} {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
          error "swap choice: the timer does not find $name"
        }
        replace_cell $cell [lindex [get_lib_cells */$before] 0]
        set_dont_touch $cell
        incr reverted
      }
    }
    puts "swap choice: pass $pass, $reverted changes of footprint undone"
    if {$reverted == 0} {
      break
    }
  }
  if {$reverted > 0} {
    puts "swap choice: the last pass undid $reverted changes of footprint; the swaps stand without them"
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters_before [$inst getName]] ne $master} {
      lappend swaps [list [$inst getName] [dict get $masters_before [$inst getName]] $master]
    }
  }
  return $swaps
}

proc write_swaps {swaps path header} {
  set list_file [open $path.tmp w]
  puts $list_file "# $header"
  foreach swap $swaps {
    puts $list_file [list eco_swap {*}$swap]
  }
  close $list_file
  file rename -force $path.tmp $path
}
