# Power grid
set input $::env(LEVEL_DIR)/2_floorplan.odb
source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
set top_layer $::env(PDN_TOP_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# top straps above M6
if {$top_layer eq "M9"} {
  # Each rail's bumps land on a group of M9 straps, the VDD and VSS groups half a bump pitch apart. We mesh M8
  # finely under them so that no M7 strap carries current far. With M8 only under the bumps (every 50 um for each
  # rail) the bank SRAMs between them dropped 4.5% of VSS from M8 down.
  set bump_pitch $::env(PDN_BUMP_PITCH)
  set group_straps $::env(PDN_BUMP_STRAPS)
  set group_pitch $::env(PDN_BUMP_STRAP_PITCH)
  set mesh_pitch $::env(PDN_MESH_PITCH)
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2.0 - 1.6}] -pitch $mesh_pitch \
    -offset [expr {fmod(12.5, $mesh_pitch)}]
  for {set strap 0} {$strap < $group_straps} {incr strap} {
    set offset [expr {12.5 + ($strap - ($group_straps - 1) / 2.0) * $group_pitch}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] -pitch $bump_pitch \
      -offset $offset
  }
  # V6 and V8 arrays at deck spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partition M6 to M7
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rmg_port -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# We strap the SRAMs' M4 rails with M5 at a fifth of the core pitch (eight of each rail across an SRAM), because
# 4 mW through the core grid's one strap of each rail dropped 4.7% (VDD) and 6.4% (VSS) at the bank SRAMs in the
# top's first sign-off run.
if {[llength [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] > 0} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# supply checks
source flow/checks.tcl
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/3_pdn.odb
