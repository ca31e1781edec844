# Merlin-OIT block top layout settings, 1 GHz grade
#
# Those of the 800 MHz grade, with SLVT cells free for the repairs, the
# grade's floorplan and pins, and a stronger grid.

source [file join [file dirname [info script]] merlin_oit.tcl]
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Floorplan options of flow/floorplan.py, in um. Each macro pair sits under
# a column of the slices that its bank serves, with 20 um between its pin
# edges and 28 um of rows above and below the banks.
set TOP_FLOORPLAN {pairs_under_columns 1 bank_channel 20 band_below 28 band_above 28}

# Pins: the 800 MHz grade's edges and order, each block starting the same
# distance above the spine's south edge
set PIN_EDGE_START {left 117.596 right 122.204}

# Power grid. At the grade's full load the 800 MHz grid dropped 3.1% on VSS
# at the west end of the spine, where the distributor sits beside the first
# macros, and 1.2 to 1.5% along the rest of the spine, against 2.15%. The
# M5 and M7 straps are twice as dense, which halves the rails' run to a
# strap, and the M8 and M9 straps at the widest the rules allow.
set PDN_M5_PITCH 5.4
set PDN_M7_PITCH 5.4
set PDN_M8_WIDTH 2.0
set PDN_M9_WIDTH 2.0

# Global placement. At 0.45 the bank logic and the collector packed the
# bands above and below the banks, where the global route's overflow lies
# (run record "1 GHz grade top floorplan": 30 tracks after repair at 0.35,
# 7 at 0.30).
set PLACE_DENSITY 0.30

# No repeaters against crosstalk (flow/settings/backend_merlin_oit_lp.tcl
# gives the same for the low-power build). At global route the router put
# 10,731 of them on nets into and over the slices, for no limit of the
# sign-off, and the overflow after repair rose from 38 to 64 tracks.
set CROSSTALK_CURES 0
