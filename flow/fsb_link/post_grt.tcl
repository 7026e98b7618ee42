# Repairs that the stock global-route step leaves out

global_route -start_incremental

# Scan enable tree
# The SDC holds scan_en and test_mode constant, so the timer gives their
# buffer trees no slew and repair_design never sees them; sign-off checks
# their slews all the same. They are repaired here with the two ports free.
# That repair also buffers other nets by its own rules, so setup and hold
# are repaired once more after it, with the two trees held as built.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

proc buffer_tree { net } {
  set buffers {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}
set block [ord::get_db_block]
foreach port { scan_en test_mode } {
  set_dont_touch [get_cells [buffer_tree [[$block findBTerm $port] getNet]]]
}
repair_timing_helper

# Reset port buffers
# Each reset reaches its two synchronizer flops straight from the port, and
# the repairs take out a lone buffer there, so it goes in last and is kept.
foreach reset { apb_rst_n link_rst_n } {
  set reset_buffer [insert_buffer -net $reset -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${reset}_buffer -net_name ${reset}_buffered]
  set_dont_touch $reset_buffer
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hook.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
