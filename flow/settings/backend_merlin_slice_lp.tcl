# Merlin-OIT slice back-end settings, low-power build of the 800 MHz grade:
# those of the 800 MHz grade

source [file join [file dirname [info script]] backend_merlin_slice.tcl]

# Hold the scan ports' arcs to release 1.2's (flow/port_match.tcl): the
# chains start and end on slice registers that the build places anew, and
# the scan enable tree is the slice's own. Setup at the scan inputs and the
# late clock to output are left free, since the shift budgets leave ns of
# slack. The margin covers the top's wires, which load the new pins.
set MATCH_PORTS {
  {scan_en setup core_clk} {scan_en hold core_clk} {scan_in* hold core_clk} {scan_out* early core_clk}
}
set MATCH_PERIOD 10000
set MATCH_MARGIN 2
set MATCH_ROUNDS 3
set MATCH_LIBRARIES {SS {*_SS_*} FF {*_FF_*}}
# A quick port is padded by a chain of these, each counted at about this
# delay (ps) at each corner
set MATCH_PAD_CELL BUFx2_ASAP7_75t_R
set MATCH_PAD_DELAY {SS 24 FF 11}
