source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $::env(BACKEND_INPUT)
set ::clock_tree_built 1
read_backend_constraints

if {![grt::have_routes]} {
  error "route: the database has no global routes"
}

# DETAILED ROUTE
# The router writes its database only when it stops. Backend-9's passes
# went 31,257, 5,187, 3,736, 482, 293, 162, 160, 117 and 117 violations in
# about four and a half hours, and left alone it would have run to its
# 64th pass (runs/backend-9.rst). Ten passes bound the stage; whatever is
# left is counted below and stays visible to sign-off's routing check.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/10_route_drc.rpt \
  -output_maze $backend_dir/10_route_maze.log \
  -droute_end_iter 10 \
  -drc_report_iter_step 4 \
  -verbose 1

set violations 0
if {[file exists $reports/10_route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/10_route_drc.rpt]]]
}
puts "route: $violations violations left"

set antenna_nets [check_antennas -report_file $reports/10_route_antennas.rpt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break an antenna rule"
}

set summary [open $reports/10_route_drc_count.txt w]
puts $summary "violations $violations"
close $summary

save_backend 10_route
