# Layout picture
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at the requested scale
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
exit
