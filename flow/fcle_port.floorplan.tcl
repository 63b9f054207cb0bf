# PIN PLAN
# PCS buses face the top's east edge, the core side faces the SRAM array to
# the west, and the clocks, resets and test pins sit at the southwest corner,
# where the top's clock trunk arrives. rx_clk comes in with its bus.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Names of every bit of the ports given as patterns, in a fixed order.
proc port_bits {args} {
  set found {}
  foreach pattern $args {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set receive [port_bits rx_rst_n rx_ctrl* rx_clk rx_data*]
set transmit [port_bits tx_ctrl* pcs_tx_clk tx_data*]
set corner [port_bits lclk64 lclk32 core_clk scan_clk test_mode scan_en scan_in* scan_out* link_rst_n]
set core_side [port_bits core_srst_n rxq_* txq_* rdy_count* flush_* cfg_* sts_rdata*]

# Receive bus on the upper half of the east side, transmit on the lower half.
set half [expr {$die_height / 2}]
set corner_top [expr {$die_height * 0.2}]
set_io_pin_constraint -pin_names $receive -region right:$half-$die_height
set_io_pin_constraint -pin_names $transmit -region right:0-$half
set_io_pin_constraint -pin_names $corner -region left:0-$corner_top
set_io_pin_constraint -pin_names $core_side -region left:$corner_top-$die_height

place_pins \
  -hor_layers $::env(PIN_LAYER_SIDES) \
  -ver_layers $::env(PIN_LAYER_ENDS) \
  -corner_avoidance 1.0 \
  -min_distance 0.144
