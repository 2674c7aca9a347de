# ===========================================================================
# layout_image.tcl : picture of a layout DEF
# ===========================================================================
#
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen. IMAGE_LEFS lists the
# technology LEF first, IMAGE_DEF and IMAGE_PNG name the input and output,
# and IMAGE_GRID=1 keeps the power grid in view.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]

set options {}
if {![info exists ::env(IMAGE_GRID)] || $::env(IMAGE_GRID) != 1} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [expr {$width_um / $pixels}] {*}$options $::env(IMAGE_PNG)
