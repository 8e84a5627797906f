# Net and wire helpers of the ECO

# Instance, pin, cell and location of each pin of a net, sorted
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# Nets over the slew limit, worst first, with driver, loads and the span of
# their pins (half the perimeter of the box around them),
# from the max slew section of a report_check_types report
proc eco_slew_nets {report file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst {}
    set section ""
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^max (\S+)} $line -> section]} continue
        if {$section ne "slew" || ![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} continue
        set object [get_pins -quiet $pin]
        if {$object eq ""} { set object [get_ports -quiet $pin] }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} continue
        set net [sta::sta_to_db_net $net]
        if {![dict exists $worst $net] || $slack < [dict get $worst $net]} { dict set worst $net $slack }
    }
    close $in
    set rows {}
    dict for {net slack} $worst {
        set name [$net getName]
        set driver "port"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            } else {
                incr loads
            }
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set length 0
        if {[llength $xs]} {
            set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        }
        lappend rows [list $slack $name $driver $loads $length]
    }
    set out [open $file w]
    puts $out [format "%-8s %-10s %-6s %-32s %s" "slack" "span um" "loads" "driver" "net"]
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack name driver loads length
        puts $out [format "%-8.2f %-10.0f %-6d %-32s %s" $slack $length $loads $driver $name]
    }
    close $out
    return [dict size $worst]
}

# Wires that the detailed router cannot read back
# Some nets leave the base's detailed routing with an L on one layer whose
# leg ends flush (extension 0). detailed_route reads such an L back as a
# diagonal between the far ends and stops (DRT-1010), and a net whose wire
# it read wrongly can later fail its connectivity check (DRT-0206). Their
# wires are destroyed, so they are routed again from their guides. The scan
# takes every such L, a superset of what one run rejects.
proc eco_flush_corner {decoder wire} {
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set ends {}
    set corners {}
    set layer ""
    set last ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts} {
            set layer [[$decoder getLayer] getName]
            set last ""
            continue
        }
        if {$op in $vias} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            continue
        }
        if {$op == $odb::dbWireDecoder_POINT} {
            set point [concat [$decoder getPoint] {{}}]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint_ext]
        } else {
            continue
        }

        # Segment ends by layer and point, and the corners behind flush ends
        lassign $point x y extension
        if {$last ne ""} {
            lassign $last x0 y0 extension0
            if {$x != $x0 || $y != $y0} {
                set direction [expr {$y == $y0 ? "horizontal" : "vertical"}]
                dict lappend ends "$layer $x0 $y0" $direction
                dict lappend ends "$layer $x $y" $direction
                if {$extension0 eq "0"} { lappend corners "$layer $x $y" }
                if {$extension eq "0"} { lappend corners "$layer $x0 $y0" }
            }
        }
        set last $point
    }
    foreach corner $corners {
        if {[llength [lsort -unique [dict get $ends $corner]]] > 1} { return 1 }
    }
    return 0
}

proc eco_destroy_unreadable {block} {
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[eco_flush_corner $decoder $wire]} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Detailed routing with the nets that it cannot take as they are
# An untouched net that the router rips up beside a rerouted one can lack
# access points (DRT-1231), and one whose wires it read wrongly fails its
# connectivity check (DRT-0206) or keeps a short that the router cannot mend.
# Each such net loses its wires and the router runs again, a few times at
# most, and only while fewer nets fail than before. With ripup 0 only nets
# that stop the router are routed again, not those that the violation report
# names: on a base whose own detailed route stopped with violations, those
# nets fail in every attempt, and each attempt costs a detailed route of the
# design. Each attempt stops after repair_route_passes passes.
set repair_route_passes 3
proc eco_detailed_route {reports name {ripup 1}} {
    set block [ord::get_db_block]
    set drc $reports/$name.drc.rpt
    set failing_before -1
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set log $reports/$name.$attempt.log
        set command [list detailed_route -output_drc $drc -verbose 1 -droute_end_iter $::repair_route_passes]
        set failed [catch {tee -file $log $command} message]
        set nets {}
        if {$failed} {
            set file [open $log]
            set text [read $file]
            close $file
            foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
                set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
                if {$net ne ""} { lappend nets [[sta::sta_to_db_net $net] getName] }
            }
            foreach {line net} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] { lappend nets $net }
            if {![llength $nets]} { error "detailed routing failed: $message" }
        } elseif {$ripup && [file exists $drc]} {
            set file [open $drc]
            set text [read $file]
            close $file
            foreach {line net} [regexp -all -inline {net:(\S+)} $text] { lappend nets $net }
        }
        set wires {}
        foreach net_name [lsort -unique $nets] {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            lappend wires $net_name
        }
        if {![llength $wires]} { return }
        if {!$failed && $failing_before >= 0 && [llength $wires] >= $failing_before} {
            puts "ECO: detailed routing left [llength $wires] nets failing, $failing_before before; no further attempt"
            return
        }
        set failing_before [llength $wires]
        foreach net_name $wires { odb::dbWire_destroy [[$block findNet $net_name] getWire] }
        puts "ECO: detailed routing left [llength $wires] nets failing ([join [lrange $wires 0 9] {, }]); their wires are routed again"
    }
    if {$failed} { error "detailed routing still failing after $attempt attempts: $message" }
    puts "ECO: detailed routing still leaves violations after $attempt attempts"
}

# Buffers at the drivers of nets that repair_design leaves over the limits
# repair_design buffers a net along its Steiner tree, so a net whose routed
# wire detours far beyond its pins' span keeps its slew miss after repair:
# u_desc_cache.g_counter[14].fill_q[15] spans 240 um, routes 1,140 um and
# loads its sdfrtp_1 with 233 fF (run R15). A buf_8 beside the driver takes
# the whole wire. Probe drv on R15's repair stage: 190 slew pins on 13 nets
# after repair_design, none after 13 such buffers.
proc eco_buffer_drivers {report prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    report_check_types -max_slew -max_capacitance -violators > $report
    set nets {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} continue
        set object [get_pins -quiet $pin]
        if {$object eq ""} continue
        set net [get_nets -quiet -of_objects $object]
        if {$net ne ""} { dict set nets [sta::sta_to_db_net $net] $net }
    }
    close $in
    set added 0
    dict for {net sta_net} $nets {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net -location $location \
                -buffer_name ${prefix}_[$net getId]} message]} {
            puts "ECO: no driver buffer on [$net getName]: $message"
            continue
        }
        incr added
    }
    return $added
}

# A gate pin that stays over the antenna rule with diodes on its net gets a
# buf_8 beside it, whose input, 4.7 times the gate area of an sdfxtp_4's D,
# then takes the long wire. On run R23 the polish's diodes for two 1.1 mm
# link nets of the burst unit found no free sites at their registers, landed
# 20 to 85 um away on met4's side of the route, and left met3 at 11,098
# against 4,026 and at 9,769 against 9,764.
proc eco_antenna_buffers {report prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    check_antennas -report_file $report
    set pins {}
    set added {}
    set pin ""
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} { error "antenna report $report: a violation before any pin" }
            dict set pins $pin 1
        }
    }
    close $in
    foreach name [dict keys $pins] {
        set load [get_pins -quiet $name]
        if {$load eq ""} { error "antenna report $report names $name, which is not a pin" }
        set iterm [sta::sta_to_db_pin $load]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "no location for $name" }
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load -location $location \
            -buffer_name ${prefix}_[[$iterm getNet] getId]
        lappend added [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]] 0]
    }
    return $added
}

# Legalization of the given new cells alone, every other placed cell locked
proc eco_place_new {cells} {
    if {![llength $cells]} return
    set fresh {}
    foreach cell $cells { dict set fresh [[sta::sta_to_db_inst $cell] getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $fresh [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
