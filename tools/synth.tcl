# Synthesis of one level with gatesyn

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synthesis: $name is not set"
  }
  return [string trim $::env($name)]
}

# File list lines name files relative to the list, or to the checkout.
proc read_file_list { list } {
  set files {}
  set base [file dirname $list]
  set in [open $list]
  foreach line [split [read $in] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if { $line eq "" } { continue }
    if { [string match +incdir+* $line] } {
      foreach dir [split [string range $line 8 end] +] {
        if { $dir ne "" } { lappend ::include_dirs [file join $base $dir] }
      }
      continue
    }
    if { [file pathtype $line] ne "relative" || [file exists $line] } {
      lappend files $line
    } else {
      lappend files [file join $base $line]
    }
  }
  close $in
  return $files
}

set top [need SYNTH_TOP]
set out_dir [need SYNTH_OUT_DIR]
file mkdir $out_dir
set_thread_count [need SYNTH_THREADS]

# Libraries: cells first for the units, macros last
read_liberty {*}[need SYNTH_CELL_LIBS]
if { [info exists ::env(SYNTH_MACRO_LIBS)] && [string trim $::env(SYNTH_MACRO_LIBS)] ne "" } {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
set_dont_use [need SYNTH_DONT_USE]

set_tie_cells -per_port -high [need SYNTH_TIE_HIGH] -low [need SYNTH_TIE_LOW]
set_port_buffer [need SYNTH_PORT_BUFFER]

# Registers keep their names and polarity for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set include_dirs {}
set files [read_file_list [need SYNTH_FILE_LIST]]
set options [list -top $top -ignore_assertions]
foreach dir $include_dirs { lappend options -include $dir }
foreach module [expr { [info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {} }] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$files
link_design

read_sdc -read_dir [need SYNTH_SDC_DIR] [need SYNTH_SDC]

synthesize -effort [need SYNTH_EFFORT]

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/checks.rpt
write_netlist $out_dir/$top.v
