# Hold slack of every endpoint near the margin, at one saved stage and corner

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DRIFT_DB)
read_sdc $::env(DRIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

switch $::env(DRIFT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(DRIFT_SPEF)
    }
  }
  default { error "hold_drift: no parasitics named $::env(DRIFT_PARASITICS)" }
}

# Every endpoint under the bound, worst path each
set out [open $::env(DRIFT_OUT) w]
foreach corner $::env(CORNERS) {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(DRIFT_BOUND) \
      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "%s %s %.2f %.2f %.2f" $corner [get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }] \
      [expr { [$path_end data_arrival_time] * 1e12 }] [expr { [$path_end target_clk_arrival] * 1e12 }]]
    incr count
  }
  puts "hold_drift: $corner, $count endpoints under $::env(DRIFT_BOUND) s"
}
close $out
