# Chains of rebuffer cells
# repair_timing can leave a run of rebuffer cells in series, each driving the
# next alone: 27 buf_1 of 4.5 ns into u_burst.fifo_frame_q after the tree's
# repair on build r42. Every such chain of three or more is removed, and the
# caller repairs the paths again.
proc remove_buffer_chains {{shortest 3}} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue
        set chain [list $inst]
        set cell $inst
        while {1} {
            set net [[$cell findITerm X] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
            }
            if {[llength [$net getBTerms]] || [llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
            set cell [lindex $loads 0]
            lappend chain $cell
        }
        if {[llength $chain] >= $shortest} {
            foreach cell $chain { lappend names [$cell getName] }
        }
    }
    # remove_buffers with no instance strips every buffer, the clock tree too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer chains: [llength $names] cells removed"
    return [llength $names]
}
