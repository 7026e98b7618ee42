# Worst paths into and out of each memory shape of the quad, at one corner

proc fail { message } {
  puts "macro_paths: $message"
  exit 1
}

if { [catch {
  foreach lib $::env(MACRO_PATHS_LIBS) { read_liberty $lib }
  read_verilog $::env(MACRO_PATHS_NETLIST)
  link_design $::env(MACRO_PATHS_TOP)
  set ::clock_tree_built 1
  read_sdc $::env(MACRO_PATHS_SDC)
  read_spef $::env(MACRO_PATHS_SPEF)
} message] } {
  fail $message
}

set corner $::env(MACRO_PATHS_CORNER)
set report [open $::env(MACRO_PATHS_OUT) w]
puts $report "Memory paths of $::env(MACRO_PATHS_TOP) at corner $corner, from $::env(MACRO_PATHS_NETLIST) and $::env(MACRO_PATHS_SPEF)"

foreach shape $::env(MACRO_PATHS_SHAPES) {
  set macros [get_cells -hierarchical -filter "ref_name == $shape" *]
  if { [llength $macros] == 0 } {
    fail "no instance of $shape"
  }
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]

  # Address, enables and write data into the macro, then read data out of it
  foreach { side check } { max setup min hold } {
    foreach { way selection } [list into [list -to $inputs] "out of" [list -through $outputs]] {
      set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1]
      if { [llength $paths] == 0 } {
        fail "no $check path $way $shape"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts [format "macro_paths: %-18s %-6s %-5s %8.1f ps  %s -> %s" $shape $way $check $slack $start $end]
      puts $report "\n==== $shape, $check, $way the macro\n"
      close $report
      report_checks -path_delay $side {*}$selection -digits 1 -fields {slew cap fanout} -format full_clock_expanded \
        >> $::env(MACRO_PATHS_OUT)
      set report [open $::env(MACRO_PATHS_OUT) a]
    }
  }
}
close $report
puts "macro_paths: done"
