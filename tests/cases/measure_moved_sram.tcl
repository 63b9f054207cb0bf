# A copy of the top's floorplan with one pool bank moved 10 um west, which
# widens its channel to the bank east of it past the limit.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [$block findInst u_rx_pool.u_bank1.u_ram]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - 10 * $dbu}] $y
$bank setPlacementStatus FIRM
write_db $::env(BAD_DB)
