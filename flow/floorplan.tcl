# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Release the clock multiplexers kept through dead-logic removal
unset_dont_touch [get_cells -hier *clock_mux*]

# Find the scan enable net
set scan_enable [$block findBTerm scan_enable]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "The design has no scan_enable port."
}
set enable_net [$scan_enable getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_enable]
  $scan_enable connect $enable_net
}

# Swap every DFFHQN for the SDFH of its drive and flavour
# Both have only QN with the same polarity, so the function is kept. odb
# refuses swapMaster between masters with different pins, so each flop is
# created again under its own name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
    if { [string match DFF* $master_name] } {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

if { [llength $missing] > 0 } {
  utl::error FLW 921 "Flops without a scan twin: [join [lrange $missing 0 9] {, }]"
}
utl::info FLW 922 "Swapped $swapped flops for SDFH scan flops."
