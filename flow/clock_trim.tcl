# Clock trim on the extracted route: pads taken away in front of late groups
#
# Sourced by flow/eco.tcl in the base revision's repair stages, after the
# route's parasitics are read and before any repair. The tree stage
# (flow/cts.tcl) balances the groups of registers below each tap root and
# clock gate with pad buffers (clk_pad_*) on placement estimates and once on
# a global route. On sign-off's extraction of run R18 the registers behind
# the register file's and the queue state's clock gates still came last:
# groups up to 0.26 ns after the median of all registers, against groups of
# the burst column and the SRAM capture gates 0.18 ns before it, a skew of
# 0.626 ns at ss against the specification's 0.6 ns.
#
# Here each register's late arrival at the slow corner is read from the
# extraction (with several corners loaded the timer's late arrival is the
# slow corner's), registers are grouped by the cell that a pad drives
# alone, and a group whose mean comes after the median of all registers by
# more than half of its last pad's own delay loses that pad, as long as
# that brings its mean nearer the median. Only pads go; no cell is added,
# so an early group stays as it is. The nets of the removed pads change
# their pins and are routed again with the stage's other changes, and the
# stage's hold and setup repair follows on the new arrivals. The caller
# estimates and reads the parasitics again after a trim: without that, the
# next repair stopped with EST-0104 (inconsistent parasitics state), in
# build r34's first repair stage and in a probe on build r33's first repair
# database, which repaired slew with them read again. Returns the number of
# pads taken away.

# A pad's names hold no escaped characters, so its pins are found by name.
proc trim_pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The cell whose clock input a pad drives alone, walking up from a
# register's clock pin through the tree's buffers and gates
proc trim_group_root {iterm} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    for {set depth 0} {$depth < 8} {incr depth} {
        set input NULL
        foreach candidate [$inst getITerms] {
            if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
            if {[[$candidate getNet] getSigType] eq "CLOCK" || [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
                break
            }
        }
        if {$input eq "NULL"} { return NULL }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        if {[string match clk_pad_* [[$driver getInst] getName]]} {
            if {[llength [[$input getNet] getITerms]] == 2} { return $input }
            return NULL
        }
        set inst [$driver getInst]
    }
    return NULL
}

proc clock_trim {clock_name} {
    set arrivals {}
    set groups [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        set root [trim_group_root $iterm]
        if {$root ne "NULL"} { dict lappend groups $root $arrival }
    }
    if {![llength $arrivals]} { error "clock trim: clock $clock_name reaches no register" }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set removed 0
    set trimmed 0
    dict for {input values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set taken 0
        while {1} {
            set net [$input getNet]
            set pad_output [$net getFirstOutput]
            if {$pad_output eq "NULL" || [llength [$net getITerms]] != 2} break
            set pad [$pad_output getInst]
            if {![string match clk_pad_* [$pad getName]]} break
            set pad_input [$pad findITerm A]
            set delay [expr {[trim_pin_arrival $pad_output] - [trim_pin_arrival $pad_input]}]
            if {$mean - $median <= $delay / 2} break
            set feed [$pad_input getNet]
            $input disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            $input connect $feed
            set mean [expr {$mean - $delay}]
            incr removed
            incr taken
        }
        if {$taken} { incr trimmed }
    }
    puts [format "ECO: clock trim of %s: median late arrival %.3f ns, latest %.3f ns, %d pads taken from %d of %d groups" \
        $clock_name $median [lindex $sorted end] $removed $trimmed [dict size $groups]]
    return $removed
}
