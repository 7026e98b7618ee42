# Standard-cell and macro power of each level in each activity window

proc fail {message} {
    puts "power_ratio: $message"
    exit 1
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

proc add {sums key watts} {
    upvar $sums table
    if {![dict exists $table $key]} {
        dict set table $key 0.0
    }
    dict set table $key [expr {[dict get $table $key] + $watts}]
}

set scene [sta::cmd_scene]
set macros $::env(POWER_MACROS)
set table [open $::env(POWER_OUT)/power.tsv w]
puts $table "window\tlevel\tstandard_cells_w\tmacros_w\tannotated_pct\tleakage_w"

foreach window $::env(POWER_WINDOWS) {
    foreach pair $::env(POWER_SCOPES) {
        lassign [split $pair =] level scope
        if {[catch {read_saif -scope $scope $::env(POWER_OUT)/$window.saif} message]} {
            fail "$window activity of $scope: $message"
        }
        set report $::env(POWER_OUT)/annotation.$window.$level.txt
        report_activity_annotation -report_unannotated > $report
        set counts [dict create]
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
                dict set counts $origin $count
            }
        }
        close $file
        set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
        if {$pins == 0} {
            fail "no pin counts in $report"
        }
        set annotated [expr {100.0 * ([dict exists $counts saif] ? [dict get $counts saif] : 0) / $pins}]

        # Instances under u_quadN belong to that quad, the rest to the top
        set standard [dict create]
        set macro [dict create]
        set leakage [dict create]
        foreach instance [get_cells -hierarchical *] {
            if {[get_property $instance is_hierarchical]} {
                continue
            }
            set name [get_full_name $instance]
            set owner $level
            if {$level eq "all"} {
                set owner [expr {[regexp {^(u_quad\d+)/} $name -> quad] ? $quad : "top"}]
            }
            set figures [sta::instance_power $instance $scene]
            set watts [lindex $figures 3]
            if {[get_property $instance ref_name] in $macros} {
                add macro $owner $watts
            } else {
                add standard $owner $watts
                add leakage $owner [lindex $figures 2]
            }
        }
        dict for {owner watts} $standard {
            set macro_watts [expr {[dict exists $macro $owner] ? [dict get $macro $owner] : 0.0}]
            puts $table [format "%s\t%s\t%.6e\t%.6e\t%.2f\t%.6e" $window $owner $watts $macro_watts $annotated \
                [dict get $leakage $owner]]
        }
        puts "power_ratio: $window $level: [format %.1f $annotated]% of $pins pins annotated"
    }
}
close $table
puts "power_ratio: done"
