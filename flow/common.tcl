# Shared by every openroad stage: views, corner, parasitics and database I/O.
set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

# VIEWS
proc read_views {} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Slow corner only: SS 0.63 V 100 C for the cells, typical for the SRAMs.
proc read_slow_corner {} {
  global platform_dir sram_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {L SL} {
    foreach lib [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                   OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib \
                   SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

proc load_stage {name} {
  global flow_dir
  read_views
  read_slow_corner
  read_db $flow_dir/$name.odb
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

# WIRE PARASITICS
# With the platform's layer values, global route read backend-10's worst
# setup path at SS 111 ps better than the extraction of its routed wires.
# The layer values below are fitted to that extraction on the global
# routes' own lengths, over the guest state's nets of five loads or more,
# which carry the failing paths. The detailed router gives such nets a
# third more vias than global routing, and the region is the most crowded
# (runs/correlation-1.rst).
# The vias keep the platform's values, because set_layer_rc -via also sets
# the via resistance that the flow's own extraction reads, and that must
# stay equal to sign-off's.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M2 -resistance 3.92e-02 -capacitance 1.78e-01
  set_layer_rc -layer M3 -resistance 3.82e-02 -capacitance 1.71e-01
  set_layer_rc -layer M4 -resistance 2.04e-02 -capacitance 2.13e-01
  set_layer_rc -layer M5 -resistance 2.20e-02 -capacitance 2.12e-01
  set_layer_rc -layer M6 -resistance 1.02e-02 -capacitance 2.14e-01
  set_layer_rc -layer M7 -resistance 1.37e-02 -capacitance 2.09e-01

  # Placement estimates have no vias, so the signal value carries them.
  # The clock value is the wires alone on the clock nets of 50 um and
  # more, since the global-route estimate already reads the tree slower
  # than the extraction.
  set_wire_rc -signal -resistance 3.76e-02 -capacitance 1.95e-01
  set_wire_rc -clock -resistance 1.80e-02 -capacitance 1.77e-01
}

# CONSTRAINTS
# The flow times the functional mode. CORE_PERIOD_PS moves core_clk for the
# report against the faster revision's clock.
proc read_constraints {} {
  global project_root
  set ::env(SIGNOFF_MODE) func
  read_sdc $project_root/constraints/linen_cfe.sdc
  set_wire_parasitics
}

# MACROS BY QUERY
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Instances of a master whose names match one of the patterns, in name order.
proc macros_named {master_name patterns} {
  set found {}
  foreach inst [macros_of $master_name] {
    foreach pattern $patterns {
      if {[string match -nocase $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
