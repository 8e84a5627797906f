# A copy of a database padded with hold-named delay cells to 8% of its cell area more, for the hold-buffer check to reject

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    foreach term [$cell getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
            break
        }
    }
}

set count [expr {int(ceil(0.08 * $cell_area * $dbu * $dbu / ([$master getWidth] * double([$master getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_padding_$index
}
puts "added $count delay cells"
write_db $::env(BAD_DATABASE)
