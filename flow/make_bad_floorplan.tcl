# A copy of the placed design with one ring macro turned, one of the burst
# unit's inner registers moved into the logic, a register of the descriptor
# cache moved into the burst column, and a row put back into the routing
# passage, for check-floorplan-bad

set build $::env(FLOW_BUILD)
read_db $build/3_1_global_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    lassign [$inst getLocation] x y
    set turned [$inst getBBox]
    $inst setLocation [expr {$x + $x0 - [$turned xMin]}] [expr {$y + $y0 - [$turned yMin]}]
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to MX"
    break
}

# A burst register whose loads are in the unit, moved west of the ring
set block [ord::get_db_block]
set column [$block findRegion burst]
set box [lindex [$column getBoundaries] 0]
foreach inst [$block getInsts] {
    if {![string match u_burst.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin]} continue
    set inner 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [string match u_burst.* [[$other getInst] getName]]} { set inner 1 }
        }
    }
    if {!$inner} continue
    $inst setLocation [expr {[$box xMin] - 2000000}] $y
    puts "Moved [$inst getName] west of the column"
    break
}

# A descriptor cache register moved into the column
foreach inst [$block getInsts] {
    if {![string match u_desc_cache.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    $inst setLocation [expr {[$box xMin] + 20000}] [lindex [$inst getLocation] 1]
    puts "Moved [$inst getName] into the column"
    break
}

# A row over the strip's width in the passage
set strip [lindex [[$block findRegion burst_strip] getBoundaries] 0]
set row [lindex [$block getRows] 0]
odb::dbRow_create $block passage_row [$row getSite] [$strip xMin] [$strip yMax] R0 HORIZONTAL 10 [[$row getSite] getWidth]
puts "Row put back at the strip's top"
write_db $build/bad_floorplan.odb
