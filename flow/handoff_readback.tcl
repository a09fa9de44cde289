set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc $::env(HANDOFF_SDC)

# NETLIST AND VIEWS
# A plain OpenSTA session with the hand-off netlist, as the parent reads it.
suppress_msg 1212
foreach vt {L SL} {
  foreach lib [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)

# READ BACK
# Anything that read_sdc prints is a warning or an error, most often an
# object that matches nothing in the netlist.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set printed [string trim [sta::redirect_string_end]]
set faults {}
if {$read_failed} {
  lappend faults "read_sdc failed: $message"
}
if {$printed ne ""} {
  lappend faults "read_sdc printed:\n$printed"
}

# The session that wrote the SDC left its own check_setup result beside
# it, and this one must find exactly the same.
set expected [open $sdc.check]
set source_findings [read $expected]
close $expected
sta::redirect_string_begin
check_setup
set findings [string trim [sta::redirect_string_end]]
if {$findings ne $source_findings} {
  lappend faults "check_setup found:\n$findings\nthe writing session found:\n$source_findings"
}

set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  lappend faults "no clock core_clk"
} else {
  set period [get_property $clock period]
  if {abs($period - $::env(HANDOFF_PERIOD)) > 0.05} {
    lappend faults "core_clk period $period ps, expected $::env(HANDOFF_PERIOD) ps"
  }
}

if {[llength $faults]} {
  puts "handoff readback: FAIL $sdc"
  puts [join $faults \n]
  exit 1
}
set summary [expr {$findings eq "" ? "clean" : "as written: [join [split $findings \n] {; }]"}]
puts [format "handoff readback: PASS %s (core_clk %.1f ps, check_setup %s)" $sdc $period $summary]
