# Checks on the globally placed design: constraints, macros and supplies

source [file join [file dirname [info script]] load.tcl]
read_db $build/3_1_global_place.odb
read_libraries

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Names that match nothing
# OpenSTA only warns about a pattern that finds no object, so the warnings
# are caught and counted.
set sdc $repo/flow/athenry_bpe.sdc
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[string match "*WARNING STA-*" $line] || [string match "*ERROR*" $line]} { fail "SDC: $line" }
}

# Exceptions that match no path
# Each exception of the SDC is run again with its command replaced, so that
# its objects are found as the SDC found them, and must then have a path.
proc exception_paths {command args} {
    global line
    set query {}
    foreach {option} {-from -to -through} {
        set index [lsearch -exact $args $option]
        if {$index >= 0} { lappend query $option [lindex $args [expr {$index + 1}]] }
    }
    if {![llength [find_timing_paths -path_delay max {*}$query]]} { fail "SDC: no path for '[string trim $line]'" }
}

set file [open $sdc]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s} $line -> name]} {
        uplevel #0 [regsub $name $line "exception_paths $name"]
    }
}
close $file

# Unconstrained endpoints and clocking
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
    puts $messages
    fail "check_setup reports unconstrained or unclocked logic"
}

# Macros
# Each is fixed, inside the core, on the manufacturing grid, in an
# orientation that its LEF allows, clear of rows and of every other macro.
set tech [$block getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    set orient [$inst getOrient]
    if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])
        || ($orient ni {R0 MX MY R180} && ![$master getSymmetryR90])} {
        fail "macro $name has orientation $orient, which its LEF does not allow"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            fail "macro $name lies over row [$row getName]"
            break
        }
    }
}

# Supplies
# Every supply pin is on a supply net of its kind, and each net's grid
# reaches its terminals.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins unconnected" }
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "power grid $net: $message" }
}

if {[llength $failures]} {
    puts "[llength $failures] placement checks failed"
    exit 1
}
puts "Placement checks passed"
