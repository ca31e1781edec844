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
