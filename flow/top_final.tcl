# Final top: DEF, netlist, parasitics and constraints for sign-off
set stage_input 7_eco
source [file dirname [info script]]/top_load.tcl

# Dead drivers
# Synthesis drove the top's scan outputs through buffers from a tie cell. The
# stitched chains took the ports over and left those buffers driving nets of
# the ports' names, which the netlist then shows as second drivers. Buffers
# and ties that drive nothing go, and their rows are filled again.
set block [ord::get_db_block]
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set dead 0
        }
      }
    }
    if {$dead} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "dead drivers removed: $removed"
remove_fillers
filler_placement $fill_masters
global_connect
check_placement -verbose

# A port's net takes the port's name, so that the netlist needs no assign.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] eq "NULL"} {
    $net rename [$bterm getName]
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/umnak_mod.v

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/umnak_mod_$corner.spef
}
write_sdc -digits 3 $build/umnak_mod.sdc
