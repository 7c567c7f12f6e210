foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
save_image -width $::env(STAGE_IMAGE_WIDTH) -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $::env(STAGE_IMAGE)
