# The ECO stage's threshold swap list and its locked legalization, on the
# small case tests/cases/eco_swap_overlap.def with the list
# tests/cases/eco_swap_overlap_swap.tcl. Every cell of a list counts as
# kept and is locked in place around the legalization, so a line that
# changes a cell's size leaves it overlapping its neighbour. Run with
#   openroad -no_init -exit tests/eco_swap_fit.tcl
# and ECO_TEST_DIR set to a scratch folder. Exits 1 on any failed step.
set root [file normalize [file dirname [info script]]/..]
set case $root/tests/cases/eco_swap_overlap
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $case.def

set reports [file normalize $::env(ECO_TEST_DIR)]
set backend_dir $reports
file mkdir $reports
source $root/flow/eco_common.tcl
set block [ord::get_db_block]

set failed 0
proc step {name ok detail} {
  global failed
  puts [format "eco_swap_fit: %-4s %s (%s)" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
proc restore {saved} {
  dict for {name master} $saved {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

# The case as read is legal.
set error [catch {check_placement} message]
step "case legal as read" [expr {!$error}] $message
set saved [masters]

# The list applied by master swaps alone and legalized with every listed
# cell locked: the check must see u_a over u_b.
set list_file [open ${case}_swap.tcl]
foreach line [split [read $list_file] \n] {
  if {[lindex $line 0] eq "eco_swap"} {
    lassign $line - name before after
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $after]
  }
}
close $list_file
lock_insts [placed_insts]
set error [catch {check_eco_placement raw_swaps} message]
step "check fails on the list applied by master swaps alone" \
  [expr {$error && [string match *DPL-0033* $message]}] $message
restore $saved

# The stage's own application of the list refuses the sized line by name.
set error [catch {source ${case}_swap.tcl} message]
step "list application refuses a change of size" \
  [expr {$error && [string match "*does not fit the place of INVx1_ASAP7_75t_SL (u_a)*" $message]}] $message
step "sized cell kept its master" \
  [expr {[[[$block findInst u_a] getMaster] getName] eq "INVx1_ASAP7_75t_SL"}] \
  [[[$block findInst u_a] getMaster] getName]

# The threshold swap before it stands, and the locked legalization with it
# passes the check.
step "threshold swap applied" \
  [expr {[[[$block findInst u_c] getMaster] getName] eq "INVx1_ASAP7_75t_SL"}] \
  [[[$block findInst u_c] getMaster] getName]
lock_insts [placed_insts]
set error [catch {check_eco_placement threshold_swaps} message]
step "check passes after the threshold swap" [expr {!$error}] $message

if {$failed} {
  puts "eco_swap_fit: FAIL, $failed steps failed"
  exit 1
}
puts "eco_swap_fit: PASS"
