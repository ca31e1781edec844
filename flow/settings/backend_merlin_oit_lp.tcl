# Merlin-OIT block top back-end settings, low-power build of the 800 MHz
# grade
#
# Those of the 800 MHz grade, without the router's repeaters against
# switching neighbours. On release 1.2's top they were 11,445 buffers on
# nets into and over the slices, put in at global route, for no limit of
# the sign-off: 1.69 mW of the block's 37.75 mW at full load, before their
# wire.

source [file join [file dirname [info script]] backend_merlin_oit.tcl]

set CROSSTALK_CURES 0

# The build's top is release 1.2's routed top with these buffers taken out
# off the port paths and the clock trees (flow/recover.tcl), then repaired
# without the repeaters against crosstalk: those of the crosstalk repair
# (load_slew) and of the setup repair (rebuffer), 11,245 and 23,034 cells
# in release 1.2.
set RECOVER_BUFFERS {load_slew* rebuffer*}

# The recovery can also keep the nets beside the port paths
# (RECOVER_NEIGHBOUR_LENGTH and the RECOVER_*NEIGHBOUR_TRACKS settings), let
# the router give way on the kept nets last (RECOVER_KEPT_FIRST 1), and
# keep new wires off the tracks beside the port nets (RECOVER_GUARD_LOWEST,
# a layer). The build takes none of them: each was built and judged (run
# record "Low-power build"), and none brought the functional port arcs
# within 5 ps, while the neighbours took the idle power over release 1.2's
# and the other two moved the port registers' clock arrival by 6.6 ps.

# Hold the hold side of the scan ports to release 1.2's (flow/port_match.tcl)
# after the recovery: chains 0 to 31 run through the slices, whose own scan
# ports are held the same way, and the top's chains 32 to 39 through the
# top's own registers. Only the hold side is repaired, by buffers on the
# chains, since the setup side has the shift budget's nanoseconds to spare;
# an arc more than this far worse (ps, a negative margin) is repaired.
set MATCH_PORTS {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend MATCH_PORTS [list "scan_in\[$bit\]" hold core_clk] [list "scan_out\[$bit\]" early core_clk]
}
lappend MATCH_PORTS {scan_in[39] hold ring_clk} {scan_out[39] early ring_clk}
set MATCH_PERIOD 10000
set MATCH_MARGIN -1
set MATCH_ROUNDS 3
set MATCH_LIBRARIES {SS {*_SS_* fakeram_256x128 merlin_slice_slow} FF {*_FF_* fakeram_256x128 merlin_slice_fast}}
set MATCH_PAD_CELL BUFx2_ASAP7_75t_R
set MATCH_PAD_DELAY {SS 24 FF 11}

# Trim the functional ports' arcs to release 1.2's (flow/port_trim.tcl)
# after the scan ports are held: the recovery takes buffers out beside the
# kept port nets and routes new nets there, so that a kept net's coupling
# moves (on result_data[49], from 2.5 to 7.6 fF, where two repair buffers'
# new wires run 97 um beside its M5 wire) and its port's arcs with it. A
# port more than TRIM_BOUND ps worse than the release at SS or FF gets up
# to TRIM_SWAPS threshold flavour swaps of buffers or inverters on its own
# paths, each one that betters its worst arc by TRIM_GAIN ps or more.
# The resets are asynchronous, with no hold side (constraints/merlin_oit_lp.func.sdc).
set TRIM_PORTS {}
foreach {pattern clock} {frag_valid* core_clk frag_pixel* core_clk frag_depth* core_clk frag_color* core_clk
    frag_coverage* core_clk frag_end_valid core_clk result_ready core_clk
    ring_in_data* ring_clk ring_in_valid ring_clk} {
  lappend TRIM_PORTS [list $pattern setup $clock] [list $pattern hold $clock]
}
lappend TRIM_PORTS {rst_n setup core_clk} {ring_rst_n setup ring_clk}
foreach {pattern clock} {frag_ready* core_clk frag_end_ready core_clk result_data* core_clk result_last core_clk
    result_valid core_clk ring_out_data* ring_clk ring_out_valid ring_clk} {
  lappend TRIM_PORTS [list $pattern late $clock] [list $pattern early $clock]
}
set TRIM_BOUND 4.0
set TRIM_SWAPS 3
set TRIM_GAIN 0.5

# Keep the top's cuts clear of the slices' own cuts beside their pins
# (flow/cut_clear.tcl), after the trim. The slice's abstract has no cut
# shapes, and the build's slice reaches some of its M5 pins by a V5 of its
# own on the M6 track inside its edge, while the top may drop its V5 onto
# the same pin on the free M6 track beside it, 32 nm away. The bars are the
# kit's V4 and V5 spacing, nm, as the flow's layout deck states them.
set CUT_BLOCK merlin_slice
set CUT_RULES {V4 33 V5 33}
