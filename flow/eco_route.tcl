# Routing of the ECO: only the changed nets, between the base's kept wires
#
# Sourced by flow/eco.tcl in the ECO mode only. The base's database keeps the
# guides of every net. The global router starts from them
# (global_route -start_incremental) before any change, so that afterwards it
# routes only the nets whose wires were destroyed and keeps every other
# guide, which the detailed router then finds matching its net's wires.
# Two probes on run R10's route compared the two ways: with a fresh global
# route of every net, 4,387 nets routed again between the kept wires stood
# at 1,355,890 violations after the first detailed pass; with incremental
# guides, an ECO trial that routed 10,591 nets again stood at 82,006 after
# the first pass and 19,926 after the third.

proc eco_route_start {} {
    routing_adjustments
    global_route -start_incremental -allow_congestion
}

# Nets whose pins differ from a snapshot lose their wires
proc eco_destroy_changed {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

proc eco_pin_snapshot {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [eco_net_pins $net]
    }
    return $pins
}

# Global route of the changed nets, detailed route, and antenna rounds
# Nets that the base left over the antenna rule stay so, so rounds run only
# while there are more than in the base, three at most, and stop once they
# no longer help. Each round's diodes change their nets, whose wires go.
proc eco_route {reports base_antennas} {
    global_route -end_incremental -allow_congestion
    eco_detailed_route $reports eco_route 1
    set violations [check_antennas]
    set round 0
    while {$violations > $base_antennas && $round < 3} {
        set before [eco_pin_snapshot]
        global_route -start_incremental -allow_congestion
        repair_antennas
        set changed [eco_destroy_changed $before]
        global_route -end_incremental -allow_congestion
        puts "ECO: antenna round $round, $changed nets routed again"
        eco_detailed_route $reports eco_antenna_$round 1
        incr round
        set left [check_antennas]
        if {$left >= $violations} break
        set violations $left
    }
    check_antennas -report_file $reports/eco_antenna.rpt
}
