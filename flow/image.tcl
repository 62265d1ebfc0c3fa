source [file dirname [info script]]/setup.tcl

read_physical
read_def $::env(DEF)
save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
