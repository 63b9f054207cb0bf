# Layout picture of a stage, from its DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
