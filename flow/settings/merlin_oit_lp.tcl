# Merlin-OIT block top layout settings, low-power build of the 800 MHz grade
#
# Those of the 800 MHz grade: the same outline, floorplan, pins, grid and
# bumps, which a chip closed on release 1.2 keeps.

source [file join [file dirname [info script]] merlin_oit.tcl]

# Power: from attempt 2 of the run record on (LP_ATTEMPT, 4 unless given),
# placement and repair price power beside area and period, at the router's
# default weight
set attempt [expr {[info exists ::env(LP_ATTEMPT)] && $::env(LP_ATTEMPT) ne "" ? $::env(LP_ATTEMPT) : 4}]
if {$attempt >= 2} {
  set POWER_AWARE_REPAIR 1
}
