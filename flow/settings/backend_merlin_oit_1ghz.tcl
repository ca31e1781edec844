# Merlin-OIT block top back-end settings, 1 GHz grade: those of the 800 MHz
# grade

source [file join [file dirname [info script]] backend_merlin_oit.tcl]
