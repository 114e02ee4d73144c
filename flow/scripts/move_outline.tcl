# ==============================================================================
# move_outline.tcl  Bad input for check-floorplan: the placed database with
# its die grown by one site to the east
# ==============================================================================
# Reads CHECK_ODB and writes MOVED_ODB with the die's east edge 0.48 um
# further out. The floorplan check must fail on the result.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set site  [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
write_db $::env(MOVED_ODB)
