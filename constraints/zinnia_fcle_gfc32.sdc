# Every port at 32GFC: each mux passes lclk32.
set line_clock lclk32
source [file join [file dirname [info script]] zinnia_fcle_functional.sdc]
