# Layout picture from a DEF

# Inputs from the environment: IMAGE_DEF, IMAGE_PNG, IMAGE_LEFS
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hide the top metals, so that cells and memories show under the grid
set options {}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels 1200
if {[info exists ::env(IMAGE_PIXELS)]} { set pixels $::env(IMAGE_PIXELS) }
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(IMAGE_PNG)
