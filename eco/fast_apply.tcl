source $::env(PROJECT_ROOT)/flow/backend.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
load_backend $::env(BACKEND_INPUT)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# THRESHOLD SWAPS
# Each swap must find its cell with the master that the list names, or the
# list belongs to another database.
proc eco_swap {name before after} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "fast_apply: $name is not a $before"
  }
  set master [[ord::get_db] findMaster $after]
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "fast_apply: $after does not fit the place of $before ($name)"
  }
  $inst swapMaster $master
}
source $backend_dir/${round}_swap.tcl

set open_nets [open_net_count]
if {$open_nets > 0} {
  error "fast_apply: $open_nets nets lost their wires in the threshold swaps"
}
save_backend $round

# TIMING
# A swap moves no wire, so the input's extraction still holds.
set ::clock_tree_built 1
read_backend_constraints
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_corners $round
set summary [open $reports/${round}_summary.txt a]
puts $summary "setup_violating_endpoints [sta::endpoint_violation_count max]"
close $summary
