# Port budgets of one mode and corner

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
puts "handoff_sdc: $level, $::env(SDC) at $corner"

# Read the corner's cells of every Vt, then the macros
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Link the level with its parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Log each port delay with its line in the SDC
set calls {}
foreach command {set_input_delay set_output_delay} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::calls [list COMMAND $line $args]
    real_COMMAND {*}$args
  }]
}

# Constrain the mode with the tree built, as sign-off does, and read the
# parasitics again, since the SDC's loads came after them
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Clock arrival at each reference pin, early and late
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "handoff_sdc: no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Write every delay that counts from a reference pin
set out [open $::env(CALLS) w]
puts $out "line\tcommand\tclock\tside\tbudget\tearly\tlate"
foreach call $calls {
  lassign $call command line words
  set clock ""
  set reference ""
  set side both
  set positional {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock { set clock [get_name [get_clocks [lindex $words [incr at]]]] }
      -reference_pin { set reference [lindex $words [incr at]] }
      -max { set side max }
      -min { set side min }
      default {
        if {![string match -* $word]} { lappend positional $word }
      }
    }
  }
  if {$reference eq ""} continue
  lassign [arrival $reference $clock] early late
  puts $out [join [list $line $command $clock $side [lindex $positional 0] $early $late] \t]
}
close $out
puts "handoff_sdc: [llength $calls] port delays logged in $::env(CALLS)"
