# Picture of a saved stage, drawn from its DEF
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
source [file dirname [info script]]/${level}_settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [lsort -unique $macro_masters] {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "top"} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(PICTURE_DEF)

# The M8 and M9 mesh covers most of the top, so supply nets are left out.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
