# Layout picture

# Read the views and the stage's DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and pins without the grid, which would hide them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
