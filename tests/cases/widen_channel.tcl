read_db $::env(DB)
set block [ord::get_db_block]

# About 14 um from u_slice_4, over the 12 um channel limit
set inst [$block findInst u_slice_6]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(OUT)
