# Rebuild the VDD and VSS grid of a database with other strap pitches, for a
# static IR trial by sign-off's IR group (runs/backend-11.rst). The signal
# wires stay as they are, so the result is for IR analysis only.
#
#   IN_ODB=... OUT_ODB=... M5P=10.8 M6P=10.8 M6W=0.288 M7P=10.8 M89W=1.6 \
#   M89P=5.0 M89O=3.0 SM5P=2.7 SM6P=0 PROJECT_ROOT=... FLOW_DIR=... \
#   openroad -no_init -exit scripts/grid_trial.tcl
#
# SM6P = 0 leaves M6 out of the macros' own grid.
source $::env(PROJECT_ROOT)/flow/common.tcl
read_views
read_db $::env(IN_ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5P) -offset 2.0
add_pdn_stripe -grid core -layer M6 -width $::env(M6W) -spacing 0.096 -pitch $::env(M6P) -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(M7P) -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $::env(M89W) -spacing 0.4 -pitch $::env(M89P) -offset $::env(M89O)
add_pdn_stripe -grid core -layer M9 -width $::env(M89W) -spacing 0.4 -pitch $::env(M89P) -offset $::env(M89O)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SM5P) -offset 1.0
if {$::env(SM6P) > 0} {
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(SM6P) -offset 1.0
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
write_db $::env(OUT_ODB)
