# Clock insertion, skew and port-register offsets: DATABASE=FILE openroad -exit scripts/clock_report.tcl
#
# Each corner is timed in a session of its own (the script runs itself once
# for each, or only for CLOCK_REPORT_CORNERS), with the functional SDC,
# propagated clocks and placement parasitics, or the SPEF named by SPEF_SLOW,
# SPEF_TYPICAL or SPEF_FAST. Placement estimates at the typical corner use
# the max rules, which overstates its clock slew a little. The latency of a
# sink is the midpoint of its early and late arrival, as sign-off takes it,
# so the 5% derates do not count as skew. SRAM clock pins are taken at the
# rising edge, which registers their inputs, although the timer lists them
# under the falling edge that launches their read data. Skew is the latest minus the
# earliest latency over every register and SRAM clock pin of the clock. Clock
# gates are not sinks. A port register is one that a port of the prefix
# reaches, or is reached from, without passing another register, and its
# offset is taken from the mean latency of the clock's registers.

set repo [file normalize [file join [file dirname [info script]] ..]]
set skew_limit 0.6
set port_window 0.5
set port_aim 0.3
set clock_slew_limit 0.5
set typical_slew_limit 0.15
set clock_ports {clk {phy_ axi_ alloc_ scan_in scan_out} hclk {ahb_ scan_in scan_out}}

if {![info exists ::env(DATABASE)]} {
    puts "FAIL  DATABASE is not set"
    exit 1
}
set database [file normalize $::env(DATABASE)]
if {![file exists $database]} {
    puts "FAIL  no database $database"
    exit 1
}

# One session per corner
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
    set failed 0
    set corners {slow typical fast}
    if {[info exists ::env(CLOCK_REPORT_CORNERS)]} { set corners $::env(CLOCK_REPORT_CORNERS) }
    foreach corner $corners {
        set ::env(CLOCK_REPORT_CORNER) $corner
        set status [catch {exec [info nameofexecutable] -threads 4 -no_init -exit [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output "\n"] {^(corner|  |PASS|FAIL)}]
        puts [join $lines "\n"]
        if {$status || ![llength [lsearch -all -regexp $lines {^PASS}]] || [llength [lsearch -all -regexp $lines {^FAIL}]]} {
            if {![llength [lsearch -all -regexp $lines {^FAIL}]]} {
                puts "FAIL  the $corner session ended without a result"
                puts [join [lrange [split $output "\n"] end-10 end] "\n"]
            }
            set failed 1
        }
    }
    puts [expr {$failed ? "FAIL  clock report" : "PASS  clock report"}]
    exit $failed
}

set corner $::env(CLOCK_REPORT_CORNER)
if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) [file dirname $database] }
source $repo/flow/load.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "$what is not a number ($value)" }
    return $value
}

proc stats {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc is_macro {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Design and corner
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_db $database
define_corners $corner
read_liberty -corner $corner [set ${corner}_lib]
foreach macro $macros { read_liberty -corner $corner $macro_views/$macro.lib }
set ::clock_tree_built 1
read_sdc $repo/flow/athenry_bpe_func.sdc
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)]} {
    read_spef -corner $corner $::env($spef_variable)
} else {
    set_parasitics $corner
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set failures 0
dict for {clock_name prefixes} $clock_ports {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} { fail "clock $clock_name is not defined" }
    set period [number [get_property $clock period] "period of $clock_name"]

    # Latency of every sink
    set latency [dict create]
    set register_latencies {}
    set macro_latencies {}
    foreach {edge_option edge_name offset} [list -rise_clock rise 0.0 -fall_clock fall [expr {$period / 2}]] {
        foreach pin [all_registers $edge_option $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $latency $name]} continue
            if {[is_macro $pin]} {
                set early [number [get_property $pin arrival_min_rise] "early arrival at $name"]
                set late [number [get_property $pin arrival_max_rise] "late arrival at $name"]
                set value [expr {($early + $late) / 2}]
            } else {
                set early [number [get_property $pin arrival_min_$edge_name] "early arrival at $name"]
                set late [number [get_property $pin arrival_max_$edge_name] "late arrival at $name"]
                set value [expr {($early + $late) / 2 - $offset}]
            }
            dict set latency $name $value
            if {[is_macro $pin]} { lappend macro_latencies $value } else { lappend register_latencies $value }
        }
    }
    if {![llength $register_latencies]} { fail "clock $clock_name reaches no register" }
    set all_latencies [concat $register_latencies $macro_latencies]

    puts "corner $corner clock $clock_name: [llength $register_latencies] registers, [llength $macro_latencies] macro clock pins"
    lassign [stats $register_latencies] low register_mean high
    puts [format "  insertion registers     min %6.3f  mean %6.3f  max %6.3f ns" $low $register_mean $high]
    set register_skew [expr {$high - $low}]
    if {[llength $macro_latencies]} {
        lassign [stats $macro_latencies] low mean high
        puts [format "  insertion macro pins    min %6.3f  mean %6.3f  max %6.3f ns" $low $mean $high]
    }
    lassign [stats $all_latencies] low mean high
    set skew [expr {$high - $low}]
    puts [format "  skew all sinks %.3f ns (limit %.2f), registers alone %.3f ns" $skew $skew_limit $register_skew]
    if {$skew > $skew_limit} {
        puts [format "  over the skew limit by %.3f ns" [expr {$skew - $skew_limit}]]
        incr failures
    }

    # Clock pin slew
    set slew_limit [expr {$corner eq "typical" ? $typical_slew_limit : $clock_slew_limit}]
    set worst_slew {0.0 ""}
    set over 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro $pin]} continue
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
        if {$slew > $slew_limit} { incr over }
        if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [get_full_name $pin]] }
    }
    puts [format "  clock pin slew max %.1f ps (limit %.0f), %d pins over, at %s" \
        [expr {1000 * [lindex $worst_slew 0]}] [expr {1000 * $slew_limit}] $over [lindex $worst_slew 1]]
    if {$over} { incr failures }

    # Port registers by interface
    foreach prefix $prefixes {
        set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
        set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
        set cells {}
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -flat -endpoints_only] { lappend cells [get_full_name [get_cells -of_objects $pin]] }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne ""} { lappend cells [get_full_name $cell] }
            }
        }
        set offsets {}
        set values {}
        set worst ""
        foreach cell [lsort -unique $cells] {
            foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_register_clock == 1"] {
                set name [get_full_name $pin]
                if {![dict exists $latency $name]} continue
                set value [dict get $latency $name]
                lappend values $value
                set offset [expr {abs($value - $register_mean)}]
                if {$worst eq "" || $offset > [lindex $worst 0]} { set worst [list $offset $name] }
            }
        }
        if {![llength $values]} {
            if {[string match scan_* $prefix]} {
                puts "  port registers $prefix none of clock $clock_name"
                continue
            }
            fail "no register of clock $clock_name at the ${prefix}* ports"
        }
        lassign [stats $values] low mean high
        puts [format "  port registers %-6s %4d  min %6.3f  max %6.3f  spread %.3f  worst offset %.3f ns (window %.2f, aim %.2f) at %s" \
            $prefix [llength $values] $low $high [expr {$high - $low}] [lindex $worst 0] $port_window $port_aim [lindex $worst 1]]
        if {[lindex $worst 0] > $port_window} {
            puts "  port register outside the window at ${prefix}*"
            incr failures
        }
    }
}

if {$failures} { fail "$corner corner: $failures limits exceeded" }
puts "PASS  $corner corner"
exit 0
