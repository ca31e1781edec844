# Merlin-OIT slice layout settings, low-power build of the 800 MHz grade
#
# Those of the 800 MHz grade, with the build's own copy of the released
# outline, which a chip closed on release 1.2 keeps.

source [file join [file dirname [info script]] merlin_slice.tcl]
source [file join [file dirname [info script]] merlin_slice_lp.outline.tcl]
set TRACK_OFFSETS [dict create M5 $SLICE_M5_OFFSET]

# Power. The slices' clock network draws 3.94 mW and their registers' clock
# pins 1.26 mW of release 1.2's 37.75 mW, and their repair buffers 3.07 mW.
# Registers are drawn together at placement, so that the leaves of the tree
# are shorter, and placement and repair price power at four times the
# router's default weight against area and period. On the released
# placement and tree these gave 0.38 and 0.78 mW less over the eight
# slices, at the same worst slack of the flow's timer (run record
# "Low-power build").
#
# LP_ATTEMPT (make's variable, 4 unless given) rebuilds an earlier attempt of
# the run record: these lines hold from attempt 2 on.
set attempt [expr {[info exists ::env(LP_ATTEMPT)] && $::env(LP_ATTEMPT) ne "" ? $::env(LP_ATTEMPT) : 4}]
if {$attempt >= 2} {
  set CLOCK_POWER_PLACEMENT 1
  set POWER_AWARE_REPAIR 1
  set POWER_WEIGHT 4
}
