# Slice settings of the grade

source [file join [file dirname [info script]] merlin_slice.tcl]
