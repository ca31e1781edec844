# Merlin-OIT slice layout settings, 1 GHz grade
#
# Those of the 800 MHz grade, with the grade's own outline, and SLVT cells
# free for the repairs as for synthesis.

source [file join [file dirname [info script]] merlin_slice.tcl]
source [file join [file dirname [info script]] merlin_slice_1ghz.outline.tcl]
set TRACK_OFFSETS [dict create M5 $SLICE_M5_OFFSET]
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}
