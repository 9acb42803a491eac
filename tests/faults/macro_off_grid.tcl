# Deliberate test bug: macro FAULT_INST of FAULT_ODB 1 nm east, off the 5 nm grid

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(FAULT_INST)]
if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    puts "macro_off_grid: no macro $::env(FAULT_INST)"
    exit 1
}

set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1}] $y
$inst setPlacementStatus $status
write_db $::env(FAULT_ODB)
puts "macro_off_grid: $::env(FAULT_INST) moved from $x $y to [expr {$x + 1}] $y"
