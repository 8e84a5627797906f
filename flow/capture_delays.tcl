# Clock delay at registers that miss setup and have slack to give
#
# Sourced by flow/eco.tcl in the second closing repair. A register whose D
# misses setup gets a delay cell in front of its clock pin, the smallest of
# the list that brings its setup slack to the margin while its own launch
# paths, the hold of its D and the hold of its launch paths keep the margin
# at every loaded corner. Its clock may come no later than the latest
# register's by more than the given overshoot: run R23's tree spread every
# sink over 0.429 ns at ss against the 0.6 ns limit (make clock-report).
# Build r46's seven failing endpoints all start paths with 0.9 to 8.9 ns to
# spare. Returns the cells added.

proc capture_worst {pin kind direction} {
    set paths [find_timing_paths -path_delay $kind $direction $pin]
    if {![llength $paths]} { return 1e3 }
    return [get_property [lindex $paths 0] slack]
}

proc capture_fits {register margin latest} {
    set clock [get_pins $register/CLK]
    set data [get_pins $register/D]
    return [expr {[capture_worst $data max -to] >= $margin && [capture_worst $clock max -from] >= $margin
        && [capture_worst $data min -to] >= $margin && [capture_worst $clock min -from] >= $margin
        && [get_property $clock arrival_max_rise] <= $latest}]
}

proc capture_delays {report masters margin overshoot} {
    set block [ord::get_db_block]
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} { set latest $arrival }
    }
    set latest [expr {$latest + $overshoot}]

    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
        set end [get_property $path endpoint]
        if {[get_property $end lib_pin_name] ne "D"} continue
        dict set registers [get_full_name [get_cells -of_objects $end]] 1
    }

    set out [open $report w]
    set added {}
    foreach register [dict keys $registers] {
        set iterm [sta::sta_to_db_pin [get_pins $register/CLK]]
        set feed [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set before [capture_worst [get_pins $register/D] max -to]
        set kept ""
        foreach master $masters {
            set name capture_delay_[$feed getId]_[llength $added]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $iterm disconnect
            [$cell findITerm A] connect $feed
            [$cell findITerm X] connect $net
            $iterm connect $net
            if {[capture_fits $register $margin $latest]} {
                set kept $master
                lappend added $cell
                break
            }
            $iterm disconnect
            $iterm connect $feed
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
        set after [capture_worst [get_pins $register/D] max -to]
        puts $out [format "%-60s %8.3f %8.3f %s" $register $before $after [expr {$kept eq "" ? "none fits" : $kept}]]
    }
    close $out
    return $added
}
