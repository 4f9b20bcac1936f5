# Picture of a stage's layout from its DEF, with the slice abstract

set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
# Microns a pixel: 0.25 for the stage pictures, coarser for the documents
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(PNG)
