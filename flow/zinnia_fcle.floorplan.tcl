# MACRO PLAN
# The data flows from the PCS pins on the east edge through the ports, across
# the SRAM array and into the top logic on the west, whose AXI4-Stream pins
# sit on the south edge. The four ports form a column against the east edge,
# port 0 on top, starting at the south edge so that the clock trunk from the
# southwest corner stays short. The SRAMs stand between that column and the
# logic, pins west, each with a register channel on its west side, and the
# transmit banks in the row nearest the south edge.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
# Macro origins sit on a grid that is common to the rows and sites and to
# the M4 and M5 tracks (0.048 um), so that every SRAM and port pin lies on
# a routing track: 2.16 um north to south, 0.432 um east to west.
set macro_y_pitch 2.16
set macro_x_pitch 0.432

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACROS BY KIND
set ports {}
set transmit_banks {}
set pool_banks {}
foreach inst [block_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq "fcle_port"} {
    lappend ports $inst
  } elseif {[string match $::env(TX_SRAM_PATTERN) [$inst getName]]} {
    lappend transmit_banks $inst
  } else {
    lappend pool_banks $inst
  }
}
set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports]
set transmit_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $transmit_banks]
set pool_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pool_banks]
if {[llength $ports] != 4 || [llength $transmit_banks] != 4 || [llength $pool_banks] != 8} {
  flow_fail "expected 4 ports, 4 transmit and 8 pool SRAMs"
}

# PORT COLUMN
# Port 3 at the bottom, port 0 on top, flush with the core's east edge.
lassign [master_size [lindex $ports 0]] port_width port_height
set port_gap $::env(PORT_GAP)
set port_x [snap_down [expr {$core_right - $port_width}] $macro_x_pitch]
set y $core_bottom
foreach inst [lreverse $ports] {
  set y [snap_up $y $macro_y_pitch]
  place_macro -macro_name [$inst getName] -location [list $port_x $y] -orientation R0 -exact
  set y [expr {$y + $port_height + $port_gap}]
}
if {$y - $port_gap > $core_top} {
  flow_fail "the port column is [format %.1f [expr {$y - $port_gap - $core_bottom}]] um high, over the core"
}

# PORT GAPS
# The rows between two ports keep only their east end, for the PCS pins'
# buffers. A register placed further west there would be out of reach of
# every spare group, since no group may stand so near a port.
set boxes [lsort -integer -index 1 [lmap inst $ports {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set gap_right [expr {[lindex $boxes 0 2] - round($::env(PORT_GAP_OPEN) * $dbu)}]
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [lindex $lower 3] || [$box yMax] > [lindex $upper 1] || [$box xMax] <= $gap_right} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set width [$site getWidth]
    set west_sites [expr {([lindex $lower 0] - [$box xMin]) / $width}]
    set east [expr {[$box xMin] + int(ceil(double($gap_right - [$box xMin]) / $width)) * $width}]
    set east_sites [expr {([$box xMax] - $east) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $width
    }
    odb::dbRow_create $block ${name}_east $site $east [$box yMin] $orient HORIZONTAL $east_sites $width
  }
}

# SRAM ARRAY
# Columns from east to west, each SRAM with its channel on the west side. The
# channel between the array and the port column holds the registers of the
# ports' core-side buses.
# Transmit banks fill the bottom row, pool banks the two rows above.
lassign [master_size [lindex $pool_banks 0]] sram_width sram_height
set channel $::env(SRAM_CHANNEL)
set columns $::env(SRAM_COLUMNS)
set row_gap $::env(SRAM_ROW_GAP)
set array_right [expr {$port_x - $::env(PORT_CHANNEL)}]
set rows [list $transmit_banks [lrange $pool_banks 0 3] [lrange $pool_banks 4 7]]
# Each column's origin is rounded east, so no channel grows past its width.
set row_y $core_bottom
foreach row $rows {
  set row_y [snap_up $row_y $macro_y_pitch]
  set x [expr {$array_right + $channel}]
  foreach inst $row {
    set x [snap_up [expr {$x - $channel - $sram_width}] $macro_x_pitch]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  }
  set row_y [expr {$row_y + $sram_height + $row_gap}]
}
set array_left [expr {$array_right - $columns * $sram_width - ($columns - 1) * $channel - $channel}]
if {$array_left < $core_left} {
  flow_fail "the SRAM array reaches past the core's west edge"
}
puts [format "macros: port column x %.2f, SRAM array x %.2f to %.2f, logic west of %.2f" \
  $port_x [expr {$array_left + $channel}] $array_right $array_left]

# PIN PLAN
# Each port's PCS pins leave the east edge level with that port. AXI4-Stream
# pins take the south edge under the logic and the SRAM array, the ring the
# west edge, and clocks, resets and test pins the southwest corner.
proc port_bits {args} {
  set found {}
  foreach pattern $args {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
foreach inst $ports {
  regexp {([0-9]+)$} [$inst getName] -> index
  lassign [$inst getLocation] x y
  set bottom [expr {double($y) / $dbu}]
  set top [expr {$bottom + $port_height}]
  set pcs [port_bits pcs${index}_rx_rst_n pcs${index}_rx_ctrl* pcs${index}_rx_clk pcs${index}_rx_data* \
    pcs${index}_tx_ctrl* pcs${index}_tx_clk pcs${index}_tx_data*]
  set_io_pin_constraint -pin_names $pcs -region right:$bottom-$top
}
set corner_top [expr {$core_bottom + 30.0}]
set_io_pin_constraint -pin_names [port_bits s_axis_* m_axis_*] -region bottom:[expr {$core_left + 30.0}]-$array_right
set_io_pin_constraint -pin_names [port_bits core_clk lclk64 lclk32 ring_clk scan_clk core_rst_n ring_rst_n link_rst_n* \
  test_mode scan_en scan_in* scan_out*] -region left:0-$corner_top
set_io_pin_constraint -pin_names [port_bits ring_in_* ring_out_*] -region left:[expr {$die_height / 2}]-$die_height

place_pins \
  -hor_layers $::env(PIN_LAYER_SIDES) \
  -ver_layers $::env(PIN_LAYER_ENDS) \
  -corner_avoidance 2.0 \
  -min_distance 0.128
