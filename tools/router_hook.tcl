# Router options that a build's settings ask for, sourced by the layout
# stages
#
# The settings say what they want in the flow's own terms; this hook turns
# them into the router's commands, which are kept in the database from the
# stage that gives them on.
#
#   CROSSTALK_CURES 0       no repeaters against switching neighbours on
#                           nets into or over the hardened slices: no
#                           limit of the sign-off asks for them
#   CLOCK_POWER_PLACEMENT 1 registers drawn together, and wires kept off
#                           the strips that carry their clocks
#   POWER_AWARE_REPAIR 1    placement and repairs price power (random
#                           inputs) beside area and timing

if {[info exists ::CROSSTALK_CURES] && !$::CROSSTALK_CURES} {
  set_signoff_parts -noise_cures 0
  puts "hook: crosstalk cures off"
}
if {[info exists ::CLOCK_POWER_PLACEMENT] && $::CLOCK_POWER_PLACEMENT} {
  set_signoff_parts -clock_power 1
  puts "hook: clock power placement on"
}
if {[info exists ::POWER_AWARE_REPAIR] && $::POWER_AWARE_REPAIR} {
  set weight [expr {[info exists ::POWER_WEIGHT] ? $::POWER_WEIGHT : 1}]
  set_power_test -vectorless
  if {$weight >= 2} {
    set_opt_config -area_per_power $weight -area_per_period [expr {2 * $weight}]
  } else {
    set_opt_config -area_per_power $weight
  }
  puts "hook: power-aware placement and repair on, weight $weight"
}
if {[info exists ::SPEND_SLACK] && $::SPEND_SLACK} {
  set_opt_config -spend_slack 1
  puts "hook: slack beyond the target spent on area and power"
}
