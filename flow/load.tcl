# Libraries and settings of one level

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(OUTLINE_TCL)]} {
  source $::env(OUTLINE_TCL)
}
source [file join [file dirname [info script]] settings $level.tcl]
set_thread_count $::env(THREADS)
file mkdir $results/reports

proc read_physical {} {
  global platform VT_LIST MACRO_NAMES
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $VT_LIST {
    read_lef [glob $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_*.lef]
  }
  foreach macro $MACRO_NAMES {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
}

proc read_libraries {} {
  global platform VT_LIST MACRO_NAMES corner
  foreach vt $VT_LIST {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }

  # The macros have one typical view, which stands for every corner.
  foreach macro $MACRO_NAMES {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
    if {$lib ne ""} {
      read_liberty $lib
    }
  }
}

proc read_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
  read_sdc $::env(SDC)
}

proc write_stage {stage} {
  global results

  # Tie every new cell to the supplies, and stop on any left open
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    error "stage: $open supply pins are unconnected"
  }

  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  puts "stage: wrote $results/$stage.odb, $stage.def and $stage.v"
}

proc set_wire_values {} {
  global platform MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT
  source $platform/setRC.tcl
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
}
