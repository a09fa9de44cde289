source $::env(PROJECT_ROOT)/flow/backend.tcl
# The stage's name, which its files and reports take: the ECO route of the
# base and of the faster revision, or the base's fix route.
set stage [expr {[info exists ::env(ECO_ROUTE_STAGE)] ? $::env(ECO_ROUTE_STAGE) : "12_eco_route"}]
load_backend $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_backend_constraints

if {![grt::have_routes]} {
  error "eco_route: the database has no global routes"
}

# DETAILED ROUTE OF THE ECO
# The timing ECO took the wires off the nets that it touched and gave them
# new global routes; every other net keeps its wires. The settings are
# those of the first route (flow/route.tcl).
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco_route: $open_nets nets without wires"
# A pin that the router finds without access stops it (DRT-1231), also on a
# net that the ECO did not touch. That net loses its wires and the route
# starts again, three times at most. The error names the pin only in the
# log, which the stage's recipe writes as it goes.
# A database whose nets all have wires is not routed again: the fix round
# takes the wires off every net that a violation names, so with none open
# its input's route stands as it is.
set_routing_layers -signal M2-M7 -clock M4-M7
set stage_log $backend_dir/logs/$stage.log
file delete -force $reports/${stage}_drc.rpt
for {set attempt 1} {$open_nets > 0} {incr attempt} {
  set failed [catch {
    detailed_route \
      -output_drc $reports/${stage}_drc.rpt \
      -output_maze $backend_dir/${stage}_maze.log \
      -droute_end_iter 10 \
      -drc_report_iter_step 4 \
      -verbose 1
  } message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $stage_log]]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco_route: detailed route failed ($message)"
  }
  set pin_name [lindex $pins end]
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco_route: $pin_name has no access point, wires taken off [$net getName], attempt [expr {$attempt + 1}]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {$open_nets == 0} {
  puts "eco_route: every net has its wires, nothing routed"
  close [open $reports/${stage}_drc.rpt w]
}
set violations 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/${stage}_drc.rpt]]]
}
puts "eco_route: $violations violations left"
set summary [open $reports/${stage}_drc_count.txt w]
puts $summary "violations $violations"
close $summary

set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]
if {$antenna_nets > 0} {
  error "eco_route: $antenna_nets nets break an antenna rule"
}

# The database is saved before the extraction, which takes the router's
# patches out of the database: backend-11 saved it after, its final
# database kept none of the 157,389 patches that backend-10's had, and
# sign-off's LVS found 209 shapes of the database missing from the GDS.
save_backend $stage

# RESULT
# Timed on a fresh extraction of the whole routed database, read once for
# each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/$stage.spef
read_spef -corner slow $backend_dir/$stage.spef
read_spef -corner fast $backend_dir/$stage.spef
report_corners $stage
write_clock_facts $stage
