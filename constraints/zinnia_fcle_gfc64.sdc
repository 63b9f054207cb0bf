# Every port at 64GFC: each mux passes lclk64.
set line_clock lclk64
source [file join [file dirname [info script]] zinnia_fcle_functional.sdc]
