# Merlin-OIT slice back-end settings, low-power build of the 800 MHz grade:
# those of the 800 MHz grade

source [file join [file dirname [info script]] backend_merlin_slice.tcl]
