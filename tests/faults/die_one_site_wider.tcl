# Deliberate test bug: the die of FAULT_ODB one 0.96 um site wider to the east

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set site [expr {round(0.96 * [$block getDbUnitsPerMicron])}]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
write_db $::env(FAULT_ODB)
set die [$block getDieArea]
puts "die_one_site_wider: die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
