# Layout picture

# Read the views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
read_def $::env(IMAGE_DEF)

# Draw it, supply nets only where asked
set power $::env(IMAGE_POWER)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
  $::env(IMAGE_FILE)
puts "layout_image: wrote $::env(IMAGE_FILE)"
