# Port arcs of a level
#
# A port's arc is read from the slack of each data edge under a slow clock,
# as the timing models state it: setup at an input is the period less the
# input delay and the slack, hold at an input the input delay less the
# slack, the late clock to output the period less the output delay and the
# slack, and the early clock to output the slack less the output delay.
# Specs are {pattern side clock}, side one of setup, hold, late and early.

# Set every named port's delay to zero, each side alone
proc zero_port_delays {specs} {
  foreach spec $specs {
    lassign $spec pattern side clock
    switch $side {
      setup {set_input_delay 0 -clock $clock -max [get_ports $pattern]}
      hold {set_input_delay 0 -clock $clock -min [get_ports $pattern]}
      late {set_output_delay 0 -clock $clock -max [get_ports $pattern]}
      early {set_output_delay 0 -clock $clock -min [get_ports $pattern]}
    }
  }
}

# Arcs of the named ports, as a list of {port side edge arc}, given the
# delays that differ from zero as a dict of {port side edge}
# An input's arcs count the paths into registers and blocks alone, and an
# output's those out of them, as the models' arcs do: a path from an input
# straight to an output is neither. Scenes are given by side.
proc port_arcs {specs period {delays {}} {scenes {}}} {
  set data_pins [all_registers -data_pins]
  set clock_pins [all_registers -clock_pins]
  set rows {}
  foreach spec $specs {
    lassign $spec pattern side
    set scene [expr {[dict exists $scenes $side] ? [list -scenes [dict get $scenes $side]] : {}}]
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        switch $side {
          setup {set ends [find_timing_paths -${edge}_from $port -to $data_pins -path_delay max {*}$scene \
            -group_path_count 1]}
          hold {set ends [find_timing_paths -${edge}_from $port -to $data_pins -path_delay min {*}$scene \
            -group_path_count 1]}
          late {set ends [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay max {*}$scene \
            -group_path_count 1]}
          early {set ends [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay min {*}$scene \
            -group_path_count 1]}
          default {error "port_arcs: no side $side"}
        }
        if {![llength $ends]} {
          error "port_arcs: no $side path at $name on its $edge edge"
        }
        set slack [lindex [lsort -real [lmap end $ends {get_property $end slack}]] 0]
        set key [list $name $side $edge]
        set delay [expr {[dict exists $delays $key] ? [dict get $delays $key] : 0.0}]
        switch $side {
          setup {set arc [expr {$period - $delay - $slack}]}
          hold {set arc [expr {$delay - $slack}]}
          late {set arc [expr {$period - $delay - $slack}]}
          early {set arc [expr {$slack - $delay}]}
        }
        lappend rows [list $name $side $edge $arc]
      }
    }
  }
  return $rows
}

# A released level's arcs, given {corner path ...} of files that
# write_port_arcs wrote, as a dict of corner, then {port side edge}, to ps
proc read_reference_arcs {files} {
  set reference [dict create]
  foreach {corner path} $files {
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line \t] name side edge arc
      dict set reference $corner [list $name $side $edge] $arc
    }
    close $file
  }
  return $reference
}

proc write_port_arcs {rows path} {
  set file [open $path w]
  puts $file "port\tside\tedge\tarc_ps"
  foreach row $rows {
    lassign $row name side edge arc
    puts $file [format "%s\t%s\t%s\t%.2f" $name $side $edge $arc]
  }
  close $file
}

# Read a level's netlist and parasitics at one corner, and write its arcs
if {[info exists ::env(PORT_ARCS)]} {
  set platform $::env(PLATFORM_DIR)
  set corner $::env(CORNER)
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  source [file join [file dirname [info script]] settings backend_$::env(SETTINGS).tcl]
  read_sdc $::env(PORT_SDC)
  # The ports of the settings' list that PORT_LIST names, MATCH_PORTS unless given
  set specs [set [expr {[info exists ::env(PORT_LIST)] ? $::env(PORT_LIST) : "MATCH_PORTS"}]]
  zero_port_delays $specs
  read_spef $::env(SPEF)
  set rows [port_arcs $specs $MATCH_PERIOD]
  write_port_arcs $rows $::env(PORT_ARCS)
  puts "port_arcs: [llength $rows] arcs of $::env(LEVEL) at $corner written to $::env(PORT_ARCS)"
}
