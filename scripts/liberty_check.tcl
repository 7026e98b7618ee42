# One corner of liberty_check.sh: the routed block's own timing at the sampled points

proc fail {message} {
    puts "liberty_check: error $message"
    exit 1
}

if {[catch {
    foreach lib $::env(LIBERTY_LIBS) { read_liberty $lib }
    read_verilog $::env(LIBERTY_NETLIST)
    link_design $::env(LIBERTY_TOP)
    read_sdc $::env(LIBERTY_SDC)
    read_spef $::env(LIBERTY_SPEF)
} message]} {
    fail $message
}

set file [open $::env(LIBERTY_PLAN)]
set samples {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 8} {
        fail "unparsed line in the plan: $line"
    }
    lappend samples $line
}
close $file

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Setup or hold of an input against its clock's registers
# The input starts at the clock's edge with no external delay, and the
# largest margin over all the registers that it reaches is the constraint.
proc check_margin {kind port clock edge} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
    set margins {}
    foreach end $ends {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        if {$kind eq "setup"} {
            lappend margins [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
        } else {
            lappend margins [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        }
    }
    if {![llength $margins]} {
        fail "no $kind check from $port ($edge) at a register of $clock"
    }
    ps [tcl::mathfunc::max {*}$margins]
}

# Clock to output
proc output_delay {kind port clock edge} {
    set side [expr {$kind eq "late" ? "max" : "min"}]
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no path from $clock to $port ($edge)"
    }
    ps [[lindex $ends 0] data_arrival_time]
}

proc measure {sample} {
    lassign $sample group kind port clock edge clock_slew other
    set_input_transition $clock_slew [get_ports $clock]
    if {$kind in {setup hold}} {
        set_input_transition $other [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
        set value [check_margin $kind $port $clock $edge]
    } else {
        set_load -pin_load $other [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
        set value [output_delay $kind $port $clock $edge]
    }
    puts [format "liberty_check: measured %s %s %s %s %s %s %.4f" $kind $port $clock $edge $clock_slew $other $value]
}

# Checks keep the block's derates and delays leave them out
# The views carry the derates in their setup and hold values only, because
# the top derates the views' delays itself but takes their checks as they stand.
set by_clock_slew [lsort -index 5 -real [lsort -index 3 $samples]]
foreach sample $by_clock_slew {
    if {[lindex $sample 1] in {setup hold}} {
        measure $sample
    }
}
unset_timing_derate
foreach sample $by_clock_slew {
    if {[lindex $sample 1] in {early late}} {
        measure $sample
    }
}
puts "liberty_check: done"
