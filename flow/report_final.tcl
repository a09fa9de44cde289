source $::env(PROJECT_ROOT)/flow/backend.tcl
load_backend $backend_dir/final.odb

# FAST REVISION'S PERIOD
# The routed base is timed again at 888.9 ps, with the final extraction, to
# show what the ECO rounds start from. The base is signed off at 925.9 ps.
set ::clock_tree_built 1
set ::env(LINEN_CORE_PERIOD_PS) 888.9
read_backend_constraints
read_spef -corner slow $backend_dir/final.spef
read_spef -corner fast $backend_dir/final.spef
report_corners final_888.9

# Endpoints that miss setup, both corners together.
set summary [open $reports/final_888.9_summary.txt a]
puts $summary "setup_violating_endpoints [sta::endpoint_violation_count max]"
close $summary
