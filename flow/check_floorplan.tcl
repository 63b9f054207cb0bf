# Holds a placed level and its flow settings to the floorplan and scan targets of the
# specification. Prints PASS or FAIL for each check and exits 1 if any check fails.

set design $::env(DESIGN_NAME)
set database $::env(CHECK_DB)

# TARGETS
# From the specification (Targets, Physical) and the plan (Physical plan, Clocks and modes).
set targets [dict create \
    fcle_port [dict create utilization 58 max_layer M5 supply_layer M5] \
    zinnia_fcle [dict create utilization 52 max_layer M7 supply_layer M7]]
if {![dict exists $targets $design]} {
    puts "FAIL setup: no targets for $design"
    exit 1
}
set target [dict get $targets $design]

# Placed utilization may exceed the starting one by the buffers of placement and repair,
# but by no more than this, so that the clock tree and hold repair still fit.
set utilization_growth 12.0
set corner_share 0.25
set channel_limit 12.0
set tolerance 0.01

# DATABASE
if {[string match *.odb $database]} {
    read_db $database
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set passed 0
set failed 0
proc verdict {name faults {count 0}} {
    if {[llength $faults] == 0} {
        puts "PASS $name"
        incr ::passed
    } else {
        set shown [lrange $faults 0 7]
        set more [expr {[llength $faults] - [llength $shown]}]
        puts "FAIL $name: [join $shown {; }][expr {$more > 0 ? " and $more more" : ""}]"
        incr ::failed
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc layer_number {name} {
    [$::tech findLayer $name] getRoutingLevel
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# SETTINGS
set faults {}
if {$::env(CORE_UTILIZATION) != [dict get $target utilization]} {
    lappend faults "starting utilization is set to $::env(CORE_UTILIZATION)%, the target is [dict get $target utilization]%"
}
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target max_layer]} {
    lappend faults "routing stops at $::env(MAX_ROUTING_LAYER), the target is [dict get $target max_layer]"
}
if {$::env(PDN_TOP_LAYER) ne [dict get $target supply_layer]} {
    lappend faults "the grid ends on $::env(PDN_TOP_LAYER), the target is [dict get $target supply_layer]"
}
verdict settings $faults

# UTILIZATION
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set lowest [expr {[dict get $target utilization] - 1.0}]
set highest [expr {[dict get $target utilization] + $utilization_growth}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
set faults {}
if {$utilization < $lowest || $utilization > $highest} {
    lappend faults [format "%.1f%% lies outside %.0f%% to %.0f%%" $utilization $lowest $highest]
}
verdict utilization $faults

# OUTLINE
set faults {}
if {$design eq "zinnia_fcle"} {
    set ratio [expr {$die_height / $die_width}]
    puts [format "outline: %.1f x %.1f um, height over width %.2f" $die_width $die_height $ratio]
    if {$ratio < 1.3 || $ratio > 1.5} {
        lappend faults [format "height over width is %.2f, the target is about 1.4" $ratio]
    }
}
verdict outline $faults

# PIN SIDES AND LAYERS
# Returns the edge that a port's pin touches and the layer of its shape.
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] left bottom right top
            set layer [[$box getTechLayer] getName]
            set edge inside
            if {abs($left - $::die_left) < $::tolerance} {
                set edge west
            } elseif {abs($right - $::die_right) < $::tolerance} {
                set edge east
            } elseif {abs($bottom - $::die_bottom) < $::tolerance} {
                set edge south
            } elseif {abs($top - $::die_top) < $::tolerance} {
                set edge north
            }
            return [list $edge $layer [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
        }
    }
    return {unplaced none 0 0}
}

proc in_corner {place} {
    lassign $place edge layer x y
    set reach_x [expr {$::die_left + $::corner_share * $::die_width}]
    set reach_y [expr {$::die_bottom + $::corner_share * $::die_height}]
    expr {($edge eq "west" && $y <= $reach_y) || ($edge eq "south" && $x <= $reach_x)}
}

if {$design eq "fcle_port"} {
    set pin_groups {
        east {rx_data* rx_ctrl* rx_clk rx_rst_n tx_data* tx_ctrl* pcs_tx_clk}
        west {core_srst_n rxq_* txq_* rdy_count* flush_* cfg_* sts_rdata*}
        corner {lclk64 lclk32 core_clk scan_clk}
    }
} else {
    set pin_groups {
        east {pcs*}
        south {s_axis_* m_axis_*}
        west {ring_*}
        corner {core_clk lclk64 lclk32 ring_clk scan_clk core_rst_n ring_rst_n link_rst_n* test_mode scan_en scan_in* scan_out*}
    }
}

set side_faults {}
set layer_faults {}
set placed_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    dict set placed_pins $name $place
    lassign $place edge layer
    if {$edge in {unplaced inside}} {
        lappend side_faults "$name is $edge"
        continue
    }
    set wanted [expr {$edge in {east west} ? $::env(PIN_LAYER_SIDES) : $::env(PIN_LAYER_ENDS)}]
    if {$layer ne $wanted} {
        lappend layer_faults "$name on $layer at the $edge edge, not $wanted"
    }
    foreach {group patterns} $pin_groups {
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        if {$group eq "corner"} {
            if {![in_corner $place]} {
                lappend side_faults "$name is not at the southwest corner"
            }
        } elseif {$edge ne $group} {
            lappend side_faults "$name is on the $edge edge, not $group"
        }
        break
    }
}
verdict pin_sides $side_faults
verdict pin_layers $layer_faults

# PCS buses of the top run north to south in port order.
set faults {}
if {$design eq "zinnia_fcle"} {
    set spans {}
    foreach port {0 1 2 3} {
        set heights {}
        dict for {name place} $placed_pins {
            if {[string match pcs${port}_* $name]} {
                lappend heights [lindex $place 3]
            }
        }
        if {[llength $heights] == 0} {
            lappend faults "no pins of PCS $port"
            continue
        }
        lappend spans [list $port [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
    }
    foreach upper [lrange $spans 0 end-1] lower [lrange $spans 1 end] {
        if {[lindex $upper 1] <= [lindex $lower 2]} {
            lappend faults "PCS [lindex $upper 0] pins do not all lie north of PCS [lindex $lower 0]"
        }
    }
}
verdict pin_order $faults

# MACROS
set allowed_orientations {fakeram_256x128 {R0 MX} fcle_port {R0 MX}}
set faults {}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [box_um [$inst getBBox]]
    lassign $box left bottom right top
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {$left < $core_left - $tolerance || $bottom < $core_bottom - $tolerance ||
        $right > $core_right + $tolerance || $top > $core_top + $tolerance} {
        lappend faults "$name lies outside the core"
    }
    if {![dict exists $allowed_orientations $master]} {
        lappend faults "$name is an unexpected macro $master"
    } elseif {[$inst getOrient] ni [dict get $allowed_orientations $master]} {
        lappend faults "$name is turned [$inst getOrient], its pins must face west"
    }
    foreach {other other_box} $boxes {
        lassign $other_box other_left other_bottom other_right other_top
        if {$left < $other_right - $tolerance && $other_left < $right - $tolerance &&
            $bottom < $other_top - $tolerance && $other_bottom < $top - $tolerance} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
verdict macros $faults

# Top only: port column, SRAM array and its channels.
set faults {}
if {$design eq "zinnia_fcle"} {
    set ports {}
    set srams {}
    foreach {name box} $boxes {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq "fcle_port"} {
            if {![regexp {(\d+)} $name -> index]} {
                lappend faults "port $name has no number in its name"
                continue
            }
            lappend ports [list $index $name {*}$box]
        } else {
            lappend srams [list $name {*}$box]
        }
    }
    if {[llength $ports] != 4 || [llength $srams] != 12} {
        lappend faults "found [llength $ports] ports and [llength $srams] SRAMs, expected 4 and 12"
    }

    set ports [lsort -integer -index 0 $ports]
    foreach port $ports {
        lassign $port index name left bottom right top
        if {abs($right - $core_right) > 1.0} {
            lappend faults "port $index does not stand on the east edge of the core"
        }
    }
    foreach upper [lrange $ports 0 end-1] lower [lrange $ports 1 end] {
        if {[lindex $upper 3] < [lindex $lower 5] - $tolerance} {
            lappend faults "port [lindex $upper 0] is not north of port [lindex $lower 0]"
        }
    }
    if {[llength $ports] && [lindex $ports end 3] > $core_bottom + 0.1 * ($core_top - $core_bottom)} {
        lappend faults "the port column does not start in the southern part of the core"
    }

    # Channels: the gap from each SRAM to the nearest macro west and east of it, among
    # those beside it, and to the SRAM above it.
    foreach sram $srams {
        lassign $sram name left bottom right top
        foreach other [concat $srams $ports] {
            set other_box [lrange $other end-3 end]
            lassign $other_box other_left other_bottom other_right other_top
            if {[lindex $other 0] eq $name} continue
            if {$other_bottom < $top - $tolerance && $bottom < $other_top - $tolerance} {
                if {$other_right <= $left + $tolerance} {
                    dict lappend west_gaps $name [expr {$left - $other_right}]
                } elseif {$other_left >= $right - $tolerance} {
                    dict lappend east_gaps $name [expr {$other_left - $right}]
                }
            }
            if {$other_left < $right - $tolerance && $left < $other_right - $tolerance && $other_bottom >= $top - $tolerance} {
                dict lappend north_gaps $name [expr {$other_bottom - $top}]
            }
        }
    }
    foreach gaps [list [expr {[info exists west_gaps] ? $west_gaps : {}}] \
                       [expr {[info exists east_gaps] ? $east_gaps : {}}] \
                       [expr {[info exists north_gaps] ? $north_gaps : {}}]] {
        dict for {name distances} $gaps {
            set gap [tcl::mathfunc::min {*}$distances]
            if {$gap > $channel_limit + $tolerance} {
                lappend faults [format "%s has a channel of %.2f um" $name $gap]
            }
        }
    }

    # Transmit banks in the row nearest the south edge.
    set transmit_top {}
    set pool_bottom {}
    foreach sram $srams {
        lassign $sram name left bottom right top
        if {[string match $::env(TX_SRAM_PATTERN) $name]} {
            lappend transmit_top $bottom
        } else {
            lappend pool_bottom $bottom
        }
    }
    if {[llength $transmit_top] != 4} {
        lappend faults "found [llength $transmit_top] transmit banks by $::env(TX_SRAM_PATTERN), expected 4"
    } elseif {[llength $pool_bottom] && [tcl::mathfunc::max {*}$transmit_top] >= [tcl::mathfunc::min {*}$pool_bottom]} {
        lappend faults "the transmit banks are not the row nearest the south edge"
    }
}
verdict macro_plan $faults

# KEEP-OUTS
# No standard cell lies outside the core or inside a macro's halo.
set halo $::env(MACRO_HALO)
set faults {}
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$left < $core_left - $tolerance || $bottom < $core_bottom - $tolerance ||
        $right > $core_right + $tolerance || $top > $core_top + $tolerance} {
        lappend faults "[$inst getName] lies outside the core"
        continue
    }
    foreach {name box} $boxes {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo - $tolerance && $macro_left - $halo < $right - $tolerance &&
            $bottom < $macro_top + $halo - $tolerance && $macro_bottom - $halo < $top - $tolerance} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
if {$unplaced} {
    set faults [linsert $faults 0 "$unplaced cells are not placed"]
}
verdict keep_outs $faults

# ROUTING LAYERS
# Supply wires reach the level's own top supply layer and no higher, and no signal pin
# lies above its top routing layer. Signal wires come with routing, which is later.
set top_supply [layer_number [dict get $target supply_layer]]
set top_signal [layer_number [dict get $target max_layer]]
set faults {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set highest 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            set level [$layer getRoutingLevel]
            if {$level > $highest} {
                set highest $level
            }
            if {$level > $top_supply} {
                lappend faults "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
    if {$highest != $top_supply} {
        lappend faults "[$net getName] tops out on layer $highest, not [dict get $target supply_layer]"
    }
}
dict for {name place} $placed_pins {
    set layer [lindex $place 1]
    if {$layer ne "none" && [layer_number $layer] > $top_signal} {
        lappend faults "pin $name lies on $layer"
    }
}
verdict routing_layers $faults

# SCAN CHAINS
# Every scan flop lies on exactly one chain from scan_in[k] to scan_out[k], each chain
# keeps to the clock root that the flow assigns it, scan_en reaches every flop, and no
# chain ends on the first stage of a synchronizer.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net of a clock root, after any buffers and inverters that layout put behind it.
proc clock_root_net {net} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
    return $net
}

proc root_net_of {root} {
    if {[string first / $root] < 0} {
        return [[$::block findBTerm $root] getNet]
    }
    return [[$::block findITerm $root] getNet]
}

# The loads that a net reaches through buffers and inverters, as instance terminals.
# Repair and hold fixing put these on chain nets.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc ends_at_port {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

# FLOPS LEFT OUT
# A plain flop stays out of the chains as the first stage of a synchronizer,
# on a clock that test mode does not bypass (the clock mux's own control), or
# as a spare: a flop of a spare group, D on its group's tie-low net and its
# output open.
set scan_roots {}
foreach root $::env(SCAN_CHAIN_ROOTS) {
    lappend scan_roots [clock_root_net [root_net_of $root]]
}

proc tie_low_net {net} {
    set driver [driver_of $net]
    expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::env(SPARE_TIE_LOW)}
}

set left_out [dict create spare 0 synchronizer 0 unbypassed 0]
set left_faults {}
set spare_faults {}
foreach inst $cells {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {[string match spare_* $name]} {
        dict incr left_out spare
        if {$data eq "NULL" || ![tie_low_net $data] || [$data getName] ne [regsub {_flop_\d+$} $name {_low}]} {
            lappend spare_faults "$name has D on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not its group's tie-low"
        }
        if {[[$inst findITerm QN] getNet] ne "NULL"} {
            lappend spare_faults "$name drives [[[$inst findITerm QN] getNet] getName]"
        }
        if {$clock eq "NULL"} {
            lappend spare_faults "$name has no clock"
        }
    } elseif {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} $name]} {
        dict incr left_out synchronizer
    } elseif {$clock eq "NULL" || [clock_root_net $clock] ni $scan_roots} {
        dict incr left_out unbypassed
    } else {
        lappend left_faults "$name is a plain flop on a scan root with no reason to stay out of the chains"
    }
}
set plain_flops [expr {[dict get $left_out spare] + [dict get $left_out synchronizer] + [dict get $left_out unbypassed] + [llength $left_faults]}]
puts "scan: [dict size $scan_flops] scan flops, $plain_flops flops left out of the chains:\
[dict get $left_out spare] spare, [dict get $left_out synchronizer] synchronizer first stages,\
[dict get $left_out unbypassed] on clocks that test mode does not bypass"

set chain_faults {}
set root_faults {}
set end_faults {}
set lengths {}
foreach port $::env(SCAN_CHAIN_PORTS) root $::env(SCAN_CHAIN_ROOTS) {
    set root_net [clock_root_net [root_net_of $root]]
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$port\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set broken ""
    while {![ends_at_port $net "scan_out\[$port\]"]} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            set broken "chain $port breaks after $length flops: [llength $next] scan inputs follow [$net getName]"
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} {
            set broken "chain $port reaches $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            set broken "chain $port reaches $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set last $name
        set clock [clock_root_net [[$inst findITerm CLK] getNet]]
        if {$clock ne $root_net} {
            lappend root_faults "$name on chain $port is clocked from [$clock getName], not $root"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set broken "chain $port stops at $name, whose QN drives nothing"
            break
        }
    }
    if {$broken ne ""} {
        lappend chain_faults $broken
    }
    if {[string match *stage1* $last]} {
        lappend end_faults "chain $port ends on $last, the first stage of a synchronizer"
    }
    lappend lengths "$port:$length"
}
puts "scan: chain lengths [join $lengths {, }]"

set missing {}
dict for {name stitched} $scan_flops {
    if {!$stitched} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    lappend chain_faults "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
}

set enable_faults {}
set enable_net [[$block findBTerm scan_en] getNet]
set enabled {}
foreach iterm [loads_through_buffers $enable_net] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}
dict for {name stitched} $scan_flops {
    if {![dict exists $enabled $name]} {
        lappend enable_faults "scan_en does not reach $name"
    }
}

# SPARE GATES
# Every spare gate is dont_touch, with each input on a tie net of its own
# group and its output open. Each tie cell drives its group's own net.
set spare_gates 0
foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match spare_* $name] || [string match DFFHQN* $master]} {
        continue
    }
    incr spare_gates
    regexp {^(spare_\d+)_} $name -> group
    if {![$inst isDoNotTouch]} {
        lappend spare_faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin $name/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
            lappend spare_faults "$pin is not on a tie net of $group"
        }
        if {[$iterm isOutputSignal]} {
            set own [expr {$master eq $::env(SPARE_TIE_LOW) ? "${group}_low" : ($master eq $::env(SPARE_TIE_HIGH) ? "${group}_high" : "")}]
            set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$actual ne $own} {
                lappend spare_faults "$pin drives [expr {$actual eq "" ? "nothing" : $actual}], not [expr {$own eq "" ? "nothing" : $own}]"
            }
        }
    }
}
puts "spares: [dict get $left_out spare] flops, $spare_gates gates and ties"

verdict scan_left_out $left_faults
verdict spares $spare_faults
verdict scan_chains $chain_faults
verdict scan_domains $root_faults
verdict scan_ends $end_faults
verdict scan_enable $enable_faults

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
exit 0
