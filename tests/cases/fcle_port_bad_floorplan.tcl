# A placed port with five faults that the floorplan check must find: a PCS pin moved to
# the west edge, a core-side pin raised to M6, above the port's top layer, a scan chain
# cut after its first flop, a spare flop whose D has left its tie-low for scan_en, and a
# plain flop on core_clk that is neither a spare nor a synchronizer's first stage.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

place_pin -pin_name {rx_data[0]} -layer M4 -location [list 0 [expr {0.90 * $die_top}]] -force_to_die_boundary
place_pin -pin_name cfg_req -layer M6 -location [list 0 [expr {0.80 * $die_top}]] -force_to_die_boundary

# The chain starts behind the port's input buffer.
proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "no load on [$net getName]"
}
set first [first_load [[$block findBTerm {scan_in[3]}] getNet]]
while {![string match SDFH* [[[$first getInst] getMaster] getName]]} {
    set first [first_load [[[$first getInst] findITerm Y] getNet]]
}
set second_input ""
foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set second_input $iterm
    }
}
$second_input disconnect

set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_flop_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set data [[$block findInst $spare] findITerm D]
[$data getNet] setDoNotTouch false
$data disconnect
$data connect [[$block findBTerm scan_en] getNet]

set stray [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] stray_flop]
[$stray findITerm CLK] connect [[$block findBTerm core_clk] getNet]
lassign [[$block findInst $spare] getLocation] x y
$stray setLocation $x $y
$stray setPlacementStatus PLACED

write_db $::env(BAD_DB)
