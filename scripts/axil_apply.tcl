# Word 9 decode change alone on a released top layout, written out as Verilog
#
# The procs below stand in for those of the beam mute ECO script, with the
# same names and arguments, so the change can be proved apart from the rest
# of the ECO. Inputs: PLATFORM_DIR, DEF, LANE_LEF and OUT in the environment.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set new_cells {}

foreach inst [$block getInsts] {
  if {[regexp {^([^$]*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> name]} {
    set register($name) $inst
  }
}

proc register {name} {
  if {![info exists ::register($name)]} {
    puts "error: no register $name"
    exit 1
  }
  return $::register($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc gate {master name pins} {
  set lib [$::db findMaster $master]
  if {$lib eq "NULL"} {
    puts "error: no master $master"
    exit 1
  }
  set inst [odb::dbInst_create $::block $lib $name]
  set net [odb::dbNet_create $::block ${name}_y]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach {pin input} $pins {
    [$inst findITerm $pin] connect $input
  }
  lappend ::new_cells $inst
  return $net
}

if {![info exists ::env(UNCHANGED)]} {
  source [file dirname [info script]]/../flow/top_mute_axil.tcl
}
puts "new cells: [join [lmap inst $new_cells {$inst getName}]]"
write_verilog $::env(OUT)
exit 0
