# Timing view of the top at 32GFC: each port's mux passes lclk32.
set line_clock lclk32
source [file join [file dirname [info script]] zinnia_fcle_views_functional.sdc]
