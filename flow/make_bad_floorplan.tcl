# A copy of the placed design with one ring macro turned, for check-floorplan-bad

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
write_db $build/bad_floorplan.odb
