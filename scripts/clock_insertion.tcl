# One corner of clock_insertion.sh: clock arrival at every register and memory, flat

proc fail {message} {
    puts "clock_insertion: error $message"
    exit 1
}

if {[catch {
    foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
    foreach netlist $::env(CLOCK_NETLISTS) { read_verilog $netlist }
    link_design $::env(CLOCK_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    foreach pair $::env(CLOCK_SPEFS) {
        lassign [split $pair =] path file
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
} message]} {
    fail $message
}

# Clock nets without parasitics
report_parasitic_annotation -report_unannotated > $::env(CLOCK_OUT).annotation.txt
set file [open $::env(CLOCK_OUT).annotation.txt]
set unannotated 0
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unparsed line in the annotation report: $name"
    }
    if {[sta::is_clock $pin]} {
        incr unannotated
    }
}
close $file
if {$unannotated > 0} {
    fail "$unannotated clock nets have no parasitics"
}

# Sinks by clock and group
# Memories are collected from their own clock pins, since the timer counts
# only some of them as registers.
set macro_names $::env(CLOCK_MACROS)
proc is_memory {pin} {
    expr {[get_property [$pin instance] ref_name] in $::macro_names}
}
proc level_of {pin} {
    expr {[regexp {^u_quad[0-9]+/} [get_full_name $pin]] ? "quads" : "top"}
}

set sinks {}
foreach clock $::env(CLOCK_CLOCKS) {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "no clock $clock in $::env(CLOCK_SDC)"
    }
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {[is_memory $pin]} {
                continue
            }
            dict lappend sinks [list $clock "registers, [level_of $pin]"] [list $pin $edge]
        }
    }
}
set memories {}
foreach name $macro_names {
    lappend memories {*}[get_cells -quiet -hierarchical -filter "ref_name == $name"]
}
if {![llength $memories]} {
    fail "no instance of $macro_names"
}
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks ($clocks)"
    }
    set clock [lindex $clocks 0]
    if {$clock in $::env(CLOCK_CLOCKS)} {
        dict lappend sinks [list $clock memories] [list $pin rise]
    }
}
foreach clock $::env(CLOCK_CLOCKS) {
    if {![dict exists $sinks [list $clock "registers, top"]] && ![dict exists $sinks [list $clock "registers, quads"]]} {
        fail "$clock reaches no register"
    }
}

# Latency of a sink's active edge, in ps
proc latency {pin edge side} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no $side $edge arrival at [get_full_name $pin]"
    }
    set clock [lindex [get_property $pin clocks] 0]
    set edge_time [expr {$edge eq "rise" ? 0.0 : 0.5 * [get_property $clock period]}]
    return [expr {$arrival - $edge_time}]
}

# Early and late with the SDC's derates, as the timer sees them
dict for {key members} $sinks {
    set early {}
    set late {}
    foreach member $members {
        lassign $member pin edge
        lappend early [latency $pin $edge min]
        lappend late [latency $pin $edge max]
    }
    set derated($key) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The trees themselves, without derates
unset_timing_derate
foreach clock $::env(CLOCK_CLOCKS) {
    set all {}
    set earliest {}
    set latest {}
    foreach key [lsort -index 1 [lsearch -all -inline -index 0 -exact [dict keys $sinks] $clock]] {
        set group [lindex $key 1]
        set times [lmap member [dict get $sinks $key] { latency {*}$member max }]
        lappend all {*}$times
        lassign $derated($key) early late
        lappend earliest $early
        lappend latest $late
        puts [format "clock_insertion: row %s %s %d %.2f %.2f %.2f %.2f" $clock [string map {" " _} $group] \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [expr {$late - $early}]]
    }
    if {[llength $earliest] < 2} {
        continue
    }
    puts [format "clock_insertion: row %s all %d %.2f %.2f %.2f %.2f" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]]
}
puts "clock_insertion: done"
