# The top's clock trunk runs on M6 and M7, over the SRAMs and clear of the
# crowded lower layers; the router keeps these nets there.
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
