# ECO stage: the top with its new wires, as a database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings backend_$level.tcl]

# Read the spliced DEF, and give the layers the platform's resistance, which
# the released database carries from its routing stages. The resistance is
# in the Liberty's units, so the corners come first.
read_corners
read_physical
read_def $::env(ECO_BUILD)/08_splice.def
set_wire_values
write_stage 08_eco
