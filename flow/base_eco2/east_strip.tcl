# no cells in the strip between the snapshot pair and the east edge
# The nets between the band's halves east of the pair pass there on 100 um of upright tracks. Left
# open, the strip took the predictor's multiplier or the NCO's accumulators, and global routing
# overflowed beside the pair by twice the tracks of the base with ECO 1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [odb::dbBlockage_create $block [expr {int(2179 * $dbu)}] [expr {int(598 * $dbu)}] [expr {int(2279 * $dbu)}] [expr {int(936 * $dbu)}]]
$strip setSoft
