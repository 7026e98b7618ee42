# Buffers of a saved stage by kind, from the names that the steps give them

read_db $::env(COUNT_DB)
set kinds {}
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { ![regexp {^(BUF|HB)} [$master getName]] } {
    continue
  }
  incr buffers
  # Step names end in a count; the netlist's own are escaped or numbered
  regsub {[0-9_]+$} [$inst getName] {} kind
  if { ![regexp {^[a-z_]+$} $kind] } {
    set kind netlist
  }
  dict incr kinds $kind
}
puts [format "counts: %d cells, fill and taps aside, %d buffers" $cells $buffers]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "counts: %-16s %6d" $kind [dict get $kinds $kind]]
}
