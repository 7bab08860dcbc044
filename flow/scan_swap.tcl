# Scan flops: every functional flop becomes its scan twin
set stage_input 1_floorplan
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has only QN, like the DFFHQN it replaces, so chains invert at every flop.
set swapped 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DH|DL|SDF)} $master]} {
    lappend unswappable "[$inst getName] ($master)"
    continue
  } else {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"
if {[llength $unswappable] > 0} {
  puts "error: [llength $unswappable] sequential cells have no scan twin: [lrange $unswappable 0 19]"
  exit 1
}
global_connect

write_db $build/2_scan.odb
write_def $build/2_scan.def
