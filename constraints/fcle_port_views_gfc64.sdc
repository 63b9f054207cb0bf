# Timing view of the port at 64GFC: the mux passes lclk64.
set line_clock lclk64
source [file join [file dirname [info script]] fcle_port_views_functional.sdc]
