# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH \
  -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING -pitch $PDN_M6_PITCH \
  -offset $PDN_M6_OFFSET -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A level that holds hardened blocks gets the upper grid to the bumps.
if {[llength $BLOCK_NAMES]} {
  # Upper straps, with M8 and M9 centred on the bumps of their own net
  lassign $BUMP_ORIGIN bump_x bump_y
  set m8_offset [expr {$bump_y - [$core yMin] / double($dbu)}]
  set m9_offset [expr {$bump_x - [$core xMin] / double($dbu)}]
  add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING -pitch $PDN_M7_PITCH \
    -offset $PDN_M7_OFFSET -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -pitch $BUMP_PITCH \
    -spacing [expr {$BUMP_PITCH / 2 - $PDN_M8_WIDTH}] -offset $m8_offset -starts_with POWER -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -pitch $BUMP_PITCH \
    -spacing [expr {$BUMP_PITCH / 2 - $PDN_M9_WIDTH}] -offset $m9_offset -starts_with POWER -extend_to_boundary

  # Space the V6 and V8 cuts as the rule deck needs, wider than pdngen's own.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_V8_CUT_PITCH

  # Slices, fed on their M6 pins
  define_pdn_grid -name slices -macro -cells $BLOCK_NAMES -voltage_domains CORE -halo 0
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

  # Layer store macros, with straps of their own over the banks
  define_pdn_grid -name macros -macro -cells $MACRO_NAMES -voltage_domains CORE -halo $MACRO_HALO
  add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
    -pitch $PDN_MACRO_M5_PITCH -offset $PDN_MACRO_M5_OFFSET
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}
