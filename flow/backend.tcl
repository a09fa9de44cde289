source $::env(PROJECT_ROOT)/flow/common.tcl
set backend_dir $::env(BACKEND_DIR)
set threads $::env(BACKEND_THREADS)
set reports $backend_dir/reports
file mkdir $reports

# CORNERS
# SS 0.63 V 100 C and FF 0.77 V 25 C for the cells. The SRAMs have a typical
# view only, which both corners read, so the SDC derates them.
proc read_corners {} {
  global platform_dir sram_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} tag {SS FF} {
    foreach vt {L SL} {
      foreach lib [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$lib
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc load_backend {path} {
  read_views
  read_corners
  read_db $path
}

proc save_backend {name} {
  global backend_dir
  write_db $backend_dir/$name.odb.tmp
  file rename -force $backend_dir/$name.odb.tmp $backend_dir/$name.odb
}

# CONSTRAINTS
# Once the tree exists the SDC ties the port budgets to the mean clock
# arrival, so every stage after it reads the SDC with the tree flag set.
proc read_backend_constraints {} {
  global project_root
  set ::env(SIGNOFF_MODE) func
  read_sdc $project_root/constraints/linen_cfe.sdc
  set_wire_parasitics
}

set backend_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# REPORTS
proc report_corners {stage} {
  global reports
  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      puts $summary [format "%s %s_wns %.1f" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $summary [format "%s %s_tns %.1f" $corner $check \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    report_checks -scenes $corner -path_delay max -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  puts $summary [cell_mix]
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}

# Standard cells by threshold voltage, leaving out taps, fill and decap.
proc cell_mix {} {
  set counts {L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [format "cells %d lvt %d slvt %d slvt_share %.2f%%" $total \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}

# CLOCK ARRIVALS
# One line a register and corner: its clock, the latency of the rising edge
# at its clock pin (midway between early and late), the worst slew there,
# and whether a port path starts or ends at it. scripts/check_clock.py reads
# the file.
proc clock_arrivals {vertex} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} {
        continue
      }
      set time [$path arrival]
      set key [list $scene $clock]
      if {![dict exists $found $key]} {
        dict set found $key [list $time $time]
      } else {
        lassign [dict get $found $key] early late
        dict set found $key [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
      }
    }
    $paths finish
  }
  return $found
}

# Registers on port paths, as the timer sees them with the mode's case
# analysis: the endpoints of paths from the data inputs and the startpoints
# of paths to the outputs.
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk rr_clk}} {
      lappend inputs $port
    }
  }
  set many 10000000
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count $many \
                      -endpoint_path_count 1] {
    set end [get_property $path_end endpoint]
    if {![get_property $end is_port]} {
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $many \
                      -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
    }
  }
  return $found
}

proc write_clock_facts {stage} {
  global reports
  set port_registers [port_registers]

  set facts [open $reports/${stage}_clock_facts.txt w]
  foreach clock [all_clocks] {
    puts $facts "clock [get_name $clock] period [format %.1f [get_property $clock period]]"
  }
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[sequential [$inst getMaster]] && ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set kind [expr {[dict exists $port_registers $name] ? "port" : "internal"}]
    set slew [get_property $pin slew_max]
    dict for {key times} [clock_arrivals [lindex [$pin vertices] 0]] {
      lassign $key scene clock
      lassign $times early late
      set latency [sta::time_sta_ui [expr {($early + $late) / 2.0}]]
      puts $facts [format "register %s %s %s %.2f %.2f %s" $scene $clock $name $latency $slew $kind]
    }
    incr registers
  }
  close $facts
  puts "clock facts: $registers registers, [dict size $port_registers] on port paths"
}
