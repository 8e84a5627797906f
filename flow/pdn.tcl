# Power grid: met4 and met5 straps over met1 rails, macros joined on met4

source [file join [file dirname [info script]] load.tcl]
read_db $build/2_2_scan.odb

set block [ord::get_db_block]

# Supplies
# The SRAMs' own supply pins are vccd1 and vssd1, and the core takes the
# same names.
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# Core grid
lassign $grid_layers vertical horizontal
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer $vertical -width $strap_width -pitch $strap_pitch_met4 -offset [expr {$strap_pitch_met4 / 4}]
add_pdn_stripe -grid core -layer $horizontal -width $strap_width -pitch $strap_pitch_met5 -offset [expr {$strap_pitch_met5 / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $vertical]
add_pdn_connect -grid core -layers [list $vertical $horizontal]

# SRAMs
# Their vccd1 and vssd1 straps run the full height on met4, so the core's
# met5 straps cross them and connect down.
define_pdn_grid -name sram -macro -cells $macros -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list $vertical $horizontal]

pdngen

# Feeds
# The block is fed at the ends of its met5 straps on the west and east
# edges only, so each end gets a pin and the rest of the strap none.
# pdngen already made the supply terminals, without pins.
set die [$block getDieArea]
set feed [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set top [[$block getTech] findLayer $horizontal]
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    $net setSpecial
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top} continue
            foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $feed}] east [expr {[$die xMax] - $feed}] [$die xMax]] {
                if {($edge eq "west" && [$box xMin] > [$die xMin]) || ($edge eq "east" && [$box xMax] < [$die xMax])} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top $x0 [$box yMin] $x1 [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

write_db $build/2_3_pdn.odb
