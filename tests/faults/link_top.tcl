# Synthesized top as the final DEF

source flow/load.tcl

# Link the netlist
read_physical
read_verilog $::env(NETLIST)
link_design $level

# Give it the block's outline, with no cell placed
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
write_def $::env(DEF)
puts "fault build: wrote $::env(DEF) from $::env(NETLIST)"
