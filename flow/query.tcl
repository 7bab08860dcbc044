# Lookups by master and port name for the floorplans

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc master_size {master} {
  set lef [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$lef getWidth]] [ord::dbu_to_microns [$lef getHeight]]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
