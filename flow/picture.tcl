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

# Die area
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set x0 [expr {double([$die xMin]) / $units}]
set y0 [expr {double([$die yMin]) / $units}]
set x1 [expr {double([$die xMax]) / $units}]
set y1 [expr {double([$die yMax]) / $units}]

# The M8 and M9 mesh covers most of the top, so supply nets are left out.
save_image -resolution $::env(PICTURE_RESOLUTION) -area [list $x0 $y0 $x1 $y1] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# Clock gates and spare cells for the marks
set marks [open $::env(PICTURE_MARKS) w]
puts $marks "die $x0 $y0 $x1 $y1"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^spare_(\d+)_} $name -> cluster]} {
    set kind spare_$cluster
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $marks
