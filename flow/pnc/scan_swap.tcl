# Top scan flop swap

# Replace each DFFHQN flop by its SDFH twin under the same name, keeping D, CLK and QN.
# The reset synchronizers' first stages (DFFASRHQN) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  # Note the connections, then rebuild the flop under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# Check that every flop left is a reset synchronizer stage
set plain 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name] && [string match $::env(PNC_RESET_SYNCHRONIZER_PATTERN) [$inst getName]]} {
    incr kept
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "scan swap: $master_name [$inst getName] has no scan twin"
    incr plain
  }
}
puts "scan swap: $kept reset synchronizer stages left without scan"
if {$plain > 0} {
  error "scan swap: $plain flops or latches cannot be scanned"
}
