# Run-time views of the SRAM macros: tclsh flow/macro_views.tcl OUTPUT_DIR

set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output [lindex $argv 0]
file mkdir $output

proc rewrite {from to edit} {
    set in [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        foreach line [apply $edit $line] { puts $out $line }
    }
    close $in
    close $out
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    # Liberty without the 40 ps limit on address and mask pins
    # repair_design stops at the slow corner (RSZ-0090) on it. Each such pin
    # has its own clkinv_16 at the pin instead, and sign-off holds the pin to
    # the kit's Liberty.
    rewrite $source/lib/${macro}_TT_1p8V_25C.lib $output/$macro.lib {{line} {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} { return {} }
        return [list $line]
    }}

    # LEF with a gate area on every input pin
    # The kit's LEF has no antenna values, so a long net into the macro would
    # pass check_antennas and still break the rule in the GDS.
    rewrite $source/lef/$macro.lef $output/$macro.lef {{line} {
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            return [list $line "${indent}ANTENNAGATEAREA 0.06 ;"]
        }
        return [list $line]
    }}
}
