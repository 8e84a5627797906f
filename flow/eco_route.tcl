# Routing of a repair: only the changed nets, between the kept wires
#
# Sourced by flow/eco.tcl in every mode: the base revision's repair stages
# and the ECO. Nets that the repair changed lose their wires and get new
# guides; every other net keeps its wires and its guides, which the detailed
# router then finds matching.
# Up to run R12 the base's repairs routed every net again instead, which
# took their slew, setup and antenna results away with the wires that they
# were timed on (R12: setup -3.793 ns, 1,690 slew misses and 3,579 router
# violations at sign-off). Routing only the changed nets had failed before
# for a cause found in run R13: the repairs extracted their parasitics in
# their own session, which rewrites the wires (flow/extract.tcl). With the
# extraction in a process of its own, R13's first repair routed 5,419
# changed nets between the kept wires at 45,447 violations after the first
# detailed pass and 176 after the eighth (R12's second repair, routing every
# net again: 74,587 and 5,552).

# Nets whose pins differ from a snapshot, new nets included
proc eco_changed_nets {before} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} continue
        lappend nets $net
    }
    return $nets
}

# Changed nets lose their wires
proc eco_destroy_changed {before} {
    set count 0
    foreach net [eco_changed_nets $before] {
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# Guides of every net, to be given back to the nets that a repair leaves
proc eco_guide_snapshot {} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set records {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend records [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set guides [$net getName] $records
    }
    return $guides
}

# Global routing of the changed nets between the kept wires
# The global router routes every net again, and then every net whose pins
# did not change gets its old guides back, so that the detailed router finds
# its wires inside the guides that they were routed in. The incremental
# router (global_route -start_incremental) keeps the other guides itself,
# but the timing repair stopped with GRT-0703 (no segment connects to the
# pin position) on its first move when it was started before the repair.
# This route runs with no layer adjustment. With the flow's adjustments
# (routing_adjustments in load.tcl) its congestion rounds sent some changed
# nets far round the crowded logic beside the descriptor cache, where the
# kept wires leave room that the router does not see: in build r33's second
# repair stage the Q net of u_regs.g_queue[2].index_q[10] took guides 2.4 mm
# long for a span of 0.4 mm and came out at 289 fF against 56 fF before the
# stage, and sign-off's worst path (R18, -2.064 ns) began on its neighbour's
# Q net at 246 fF against 61 fF. Probe x1a repeated that stage with no
# adjustment: its detailed route began at 804 violations and ended at none
# after six passes, against 8,479 and 1,121 after two with them.
proc eco_global_route {pins guides} {
    foreach layer {met1 met2 met3 met4} { set_global_routing_layer_adjustment $layer 0 }
    global_route -allow_congestion -congestion_iterations 10
    set block [ord::get_db_block]
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net] || ![dict exists $guides $name]} continue
        $net clearGuides
        foreach record [dict get $guides $name] {
            lassign $record layer via_layer x0 y0 x1 y1 congested jumper term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
        incr kept
    }
    puts "ECO: guides of $kept unchanged nets given back"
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
# Rounds run while more nets are over the antenna rule than the target,
# up to the given number, and stop once they no longer help. Each round's
# diodes change their nets, whose wires go (repair_antennas takes them
# itself on a detailed route).
# Only nets that stop the detailed router are routed again from no wires
# (ripup 0 in eco_detailed_route): in run R13's first repair every attempt
# that also routed again the nets named in the violation report ended with
# more violations than before it (176 to 280, 481 to 582, 714 to 931 and
# 1,123 to 1,366), as those nets sit where the route is most crowded.
# The closing repair sets ::eco_antenna_fix to buffers: a buf_8 at each
# gate pin over the rule (eco_antenna_buffers) instead of diodes.
proc eco_route {reports target rounds pins guides} {
    eco_global_route $pins $guides
    eco_detailed_route $reports eco_route 0
    set violations [check_antennas]
    set round 0
    while {$violations > $target && $round < $rounds} {
        set before [eco_pin_snapshot]
        set guides [eco_guide_snapshot]
        if {[info exists ::eco_antenna_fix] && $::eco_antenna_fix eq "buffers"} {
            set added [eco_antenna_buffers $reports/eco_antenna_round_$round.rpt antenna_buffer_$round]
            eco_place_new $added
        } else {
            repair_antennas
        }
        set changed [eco_destroy_changed $before]
        eco_global_route $before $guides
        puts "ECO: antenna round $round, $changed nets routed again"
        eco_detailed_route $reports eco_antenna_$round 0
        incr round
        set left [check_antennas]
        if {$left >= $violations} break
        set violations $left
    }
    check_antennas -report_file $reports/eco_antenna.rpt
}
