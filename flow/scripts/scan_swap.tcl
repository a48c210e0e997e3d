set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# shared tie for the scan inputs until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master u_scan_tie_low]
set low_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $low_net

# DFFHQN and SDFH differ in pins, so each flop is rebuilt under its own name rather than swapped in place
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $low_net
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
if {$swapped == 0} {
  error "scan swap: no DFFHQN flop found"
}
puts "scan swap: $swapped flops now SDFH, SE on scan_en, SI on scan_tie_low from u_scan_tie_low"
