# Layout picture from a DEF

# Read the LEFs and the DEF named in the environment.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply straps, which would hide them.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
