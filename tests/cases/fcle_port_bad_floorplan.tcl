# A placed port with three faults that the floorplan check must find: a PCS pin moved to
# the west edge, a core-side pin raised to M6, above the port's top layer, and a scan chain
# cut after its first flop.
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

write_db $::env(BAD_DB)
