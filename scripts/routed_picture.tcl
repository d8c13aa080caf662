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
foreach {png width} $::env(PICTURE_PNGS) {
  save_image -width $width {*}$options $png
  puts "routed_picture: wrote $png ($width pixels wide)"
}
