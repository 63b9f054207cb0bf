# Timing view of the port at 32GFC: the mux passes lclk32.
set line_clock lclk32
source [file join [file dirname [info script]] fcle_port_views_functional.sdc]
