# Timing view of the top at 64GFC: each port's mux passes lclk64.
set line_clock lclk64
source [file join [file dirname [info script]] zinnia_fcle_views_functional.sdc]
