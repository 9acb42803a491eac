# Deliberate test bug: pin FAULT_PIN of FAULT_ODB one track south of the north edge

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(FAULT_PIN)]
if {$bterm eq "NULL"} {
    puts "pin_off_edge: no pin $::env(FAULT_PIN)"
    exit 1
}
set step [expr {round(0.48 * [$block getDbUnitsPerMicron])}]

foreach pin [$bterm getBPins] {
    set status [$pin getPlacementStatus]
    $pin setPlacementStatus PLACED
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set y0 [expr {[$box yMin] - $step}]
        set x1 [$box xMax]
        set y1 [expr {[$box yMax] - $step}]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus $status
}
write_db $::env(FAULT_ODB)
puts "pin_off_edge: $::env(FAULT_PIN) moved [expr {$step / 1000.0}] um south"
