# One corner and mode of flat_timing.sh

proc fail {message} {
    puts "flat_timing: error $message"
    exit 1
}

if {[catch {
    foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
    foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
    link_design $::env(FLAT_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    read_sdc $::env(FLAT_CROSSINGS_SDC)
    foreach pair $::env(FLAT_SPEFS) {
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

# Unannotated nets with loads
# A driver whose net has no load, such as a full adder's unused carry, has
# no wire, so it is left out.
report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT).annotation.txt
set file [open $::env(FLAT_OUT).annotation.txt]
set unannotated {}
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
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend unannotated $name
    }
}
close $file
puts "flat_timing: unannotated [llength $unannotated] [lrange $unannotated 0 2]"

# Worst slack and its path
foreach {side label} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    puts "flat_timing: $label [format %.2f [expr {$slack * 1e12}]]"
    report_checks -path_delay $side -digits 2 -format full_clock_expanded > $::env(FLAT_OUT).$label.rpt
}
report_tns -digits 2
puts "flat_timing: done"
