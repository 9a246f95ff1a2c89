# The die of a core solved for 1.5:1, with the margins added afterwards (2,866.08 x 1,961.82 um).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect 0 0 [expr {round(2866.08 * $units)}] [expr {round(1961.82 * $units)}]]
