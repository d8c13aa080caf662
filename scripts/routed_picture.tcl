# Routed layout pictures from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells and signal wires, without the supply straps and fill
set options {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
}

# Where marks go on afterwards, frame the die exactly. Without -area,
# save_image adds a margin and the pins that stand out of the die, and DEF
# coordinates no longer map onto the picture.
if {[info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE)} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lappend options -area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
}
foreach {png width} $::env(PICTURE_PNGS) {
  save_image -width $width {*}$options $png
  puts "routed_picture: wrote $png ($width pixels wide)"
}
