# Power of every leaf cell in each activity window, from the inputs of power_ratio.tcl

proc fail {message} {
    puts "power_parts: $message"
    exit 1
}

# Activity of every window
if {![info exists ::env(POWER_WINDOWS)] || [llength $::env(POWER_WINDOWS)] == 0} {
    fail "POWER_WINDOWS names no activity window"
}
foreach window $::env(POWER_WINDOWS) {
    set saif $::env(POWER_ACTIVITY)/$window.saif
    if {![file isfile $saif] || [file size $saif] == 0} {
        fail "no activity for the $window window: $saif is missing or empty"
    }
}

if {[catch {
    foreach lib $::env(POWER_LIBS) { read_liberty $lib }
    foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
    link_design $::env(POWER_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(POWER_SDC)
    foreach pair $::env(POWER_SPEFS) {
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

set scene [sta::cmd_scene]
set cells [list]
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical]} {
        lappend cells $instance
    }
}
if {[llength $cells] == 0} {
    fail "no leaf cells"
}

lassign [split $::env(POWER_SCOPES) =] level scope
foreach window $::env(POWER_WINDOWS) {
    if {[catch {read_saif -scope $scope $::env(POWER_ACTIVITY)/$window.saif} message]} {
        fail "$window activity of $scope: $message"
    }
    set table [open $::env(POWER_PARTS_OUT)/cells.$window.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach instance $cells {
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $instance] \
            [get_property $instance ref_name] $internal $switching $leakage $total]
    }
    close $table
    puts "power_parts: $window, [llength $cells] cells"
}
puts "power_parts: done"
