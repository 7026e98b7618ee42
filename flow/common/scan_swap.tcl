# Scan flops in place of the plain flops, synchronizers left out

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded { name } {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Shift enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" } {
  error "scan: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if { $scan_en eq "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# The flow's flops have only QN, like the scan flops, so a swap keeps every
# output's polarity and the chains invert from flop to flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold] } {
    continue
  }
  set name [$inst getName]
  if { [excluded $name] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if { $scan_master eq "NULL" } {
    error "scan: no scan twin for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
if { $swapped == 0 } {
  error "scan: no flop was swapped"
}
