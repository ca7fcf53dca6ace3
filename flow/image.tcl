source [file dirname [info script]]/settings.tcl

read_db $build/place.odb
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $build/place.png]
