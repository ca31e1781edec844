# Merlin-OIT slice layout settings, 1 GHz grade
#
# Those of the 800 MHz grade, with the grade's own outline, and SLVT cells
# free for the repairs as for synthesis.

source [file join [file dirname [info script]] merlin_slice.tcl]
source [file join [file dirname [info script]] merlin_slice_1ghz.outline.tcl]
set TRACK_OFFSETS [dict create M5 $SLICE_M5_OFFSET]
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Power grid. The slice's share of the drop is 0.25% at the grade's full
# load, and the 800 MHz grid read 0.264% on VDD at a leaf clock buffer, so
# the M5 straps are twice as dense and the rails half as long.
set PDN_M5_PITCH 2.7
