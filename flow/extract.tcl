# Parasitic extraction of a routed database at ss, tt and ff, in a process
# of its own
#
# EXTRACT_DB names the database and EXTRACT_OUT the prefix of the three SPEF
# files (_slow, _typical, _fast). OpenRCX runs at the rules' maximum,
# nominal and minimum with sign-off's via resistances, as sign-off extracts.
#
# The repair stages (flow/eco.tcl) call this script as a child process and
# never extract in their own session: extraction rewrites the nets' wires in
# the database, and the detailed router then reads the kept wires wrongly.
# Probe rcx on run R13's first route: a detailed pass with no change at all
# stopped with DRT-1010 (non-orthogonal wires) right after an extraction in
# the same session, and stood at 88 violations at 70% of the pass without
# one. The repair stages that extracted in their own session stood at
# 1,200,764 to 1,355,890 violations after the first pass of their route
# (probe r26, the polish probe on run R10, and R13's first repair attempt at
# 1,254,051), while an ECO trial that read sign-off's SPEF stood at 82,006.

source [file join [file dirname [info script]] load.tcl]
read_db $::env(EXTRACT_DB)
foreach {layer resistance} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
foreach corner {slow typical fast} extreme {max nom min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rc_rules.$extreme.calibre
    write_spef $::env(EXTRACT_OUT)_$corner.spef
}
