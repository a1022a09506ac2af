# ------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(DEF_FILE)

# The supply nets are left out, because the M8/M9 mesh would cover the
# whole strip.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
