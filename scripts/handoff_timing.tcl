# Slack of every endpoint under one hand-off SDC

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
puts "handoff_timing: $level, $::env(SDC) at $corner"

# Read the corner's cells of every Vt, then the package's macro views
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Link the package's netlist and parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Constrain with the hand-off SDC alone, then read the parasitics again,
# since its loads came after them
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Write the worst path of each endpoint, each way
set out [open $::env(SLACKS) w]
puts $out "side\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} {
  set ends 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out [join [list $side [format %.3f [get_property $end slack]] $endpoint $startpoint] \t]
    incr ends
  }
  puts "handoff_timing: $side, $ends endpoints, worst slack [format %.2f [worst_slack -$side]] ps"
}
close $out
