# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $SCAN_ENABLE]
if {$scan_enable eq "NULL"} {
  error "scan: no net $SCAN_ENABLE"
}

# Replace each DFFHQNx<n> by SDFHx<n> of the same threshold voltage. The
# masters differ in their pins, so the instance is made anew under its name.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Reconnect the new flops' supplies
global_connect

# Leave no plain flop behind
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
puts "scan: swapped $swapped flops to scan flops, $plain plain flops left"
if {$plain} {
  error "scan: $plain flops are left out of the chains"
}
