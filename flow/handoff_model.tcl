source $::env(PROJECT_ROOT)/flow/common.tcl
set corner [string toupper $::env(HANDOFF_CORNER)]

# ONE CORNER
# Each corner gets a session of its own: with several corners loaded the
# model of the fast corner took the slow corner's clock-to-output. The SRAMs
# have a typical view only, which every corner reads.
read_views
source $platform_dir/liberty_suppressions.tcl
foreach vt {L SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                 SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $::env(HANDOFF_INPUT)

# The SDC goes before the SPEF, because a load set after the SPEF is timed
# wrongly until the SPEF is read again.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $cell $::env(HANDOFF_LIB).tmp
file rename -force $::env(HANDOFF_LIB).tmp $::env(HANDOFF_LIB)
puts "handoff: $corner model of $cell in $::env(HANDOFF_LIBRARY)"
