# Scan flop swap

# Replace each DFFHQN flop by its SDFH twin under the same name, keeping D, CLK and QN.
# SE and SI stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$vt]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "scan swap: no scan twin for $master_name"
  }

  # Note the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# Check that no flop without a scan twin is left
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "scan swap: $master_name [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan swap: $plain flops or latches cannot be scanned"
}
