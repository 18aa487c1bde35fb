# Routed layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the routed layout small, without the supply wires and fill
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE_OUT)
puts "picture: wrote $::env(PICTURE_OUT)"
