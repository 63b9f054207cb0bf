# Every mode holds scan_en and test_mode constant, so the timer gives the
# nets behind them no slew and no repair sees them, while sign-off judges
# slew on every net.
# The case is lifted in each mode for the design repair, and not restored:
# the stage ends after this, and the next one reads the constraints again.
# A tenth of each slew limit is kept in hand for sign-off's own extraction.
foreach mode [mode_names] {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -slew_margin 10
