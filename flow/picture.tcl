# Layout picture of a stage, from its DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets, and at the top the layers of the trunk and the straps, would
# cover the cells and the signal routing.
set options {}
foreach control $::env(PICTURE_HIDE) {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
