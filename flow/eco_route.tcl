source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_backend_constraints

if {![grt::have_routes]} {
  error "eco_route: the database has no global routes"
}

# DETAILED ROUTE OF THE ECO
# The timing ECO left every signal net without wires and with its global
# route: the nets that it touched with new routes, the others with the
# routes that the first detailed route followed. The settings are those of
# the first route (flow/route.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/12_eco_route_drc.rpt \
  -output_maze $backend_dir/12_eco_route_maze.log \
  -droute_end_iter 10 \
  -drc_report_iter_step 4 \
  -verbose 1

set violations 0
if {[file exists $reports/12_eco_route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/12_eco_route_drc.rpt]]]
}
puts "eco_route: $violations violations left"
set summary [open $reports/12_eco_route_drc_count.txt w]
puts $summary "violations $violations"
close $summary

set antenna_nets [check_antennas -report_file $reports/12_eco_route_antennas.rpt]
if {$antenna_nets > 0} {
  error "eco_route: $antenna_nets nets break an antenna rule"
}

# The database is saved before the extraction, which takes the router's
# patches out of the database: backend-11 saved it after, its final
# database kept none of the 157,389 patches that backend-10's had, and
# sign-off's LVS found 209 shapes of the database missing from the GDS.
save_backend 12_eco_route

# RESULT
# Timed on a fresh extraction of the whole routed database, read once for
# each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_dir/12_eco_route.spef
read_spef -corner slow $backend_dir/12_eco_route.spef
read_spef -corner fast $backend_dir/12_eco_route.spef
report_corners 12_eco_route
write_clock_facts 12_eco_route
