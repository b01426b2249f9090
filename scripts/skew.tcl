# Clock insertion at the registers for one corner, read by scripts/skew

set kit $::env(SKEW_KIT)
set corner $::env(SKEW_CORNER)

if {$::env(SKEW_DB) ne ""} {
  read_db $::env(SKEW_DB)
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $kit/lef/fakeram*.lef] {
    read_lef $lef
  }
  read_def $::env(SKEW_DEF)
}

# The kit's SIMPLE group has a second, newer fast view; we keep to the dates of the other corners.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach library [glob $kit/lib/NLDM/fakeram*.lib] {
  read_liberty $library
}
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

if {$::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  puts "SKEW parasitics $::env(SKEW_SPEF)"
} else {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  puts "SKEW parasitics estimated from placement"
}

# late arrival at each register's clock pin, macros left out
set database [ord::get_db]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set seen [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set master [$database findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {$master eq "NULL"} {
        puts "SKEW unknown [get_full_name $pin]"
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival]} {
        puts "SKEW unknown [get_full_name $pin]"
        continue
      }
      if {$edge eq "fall"} {
        set arrival [expr {$arrival - $fall_edge}]
      }
      puts "SKEW arrival $name [format %.2f $arrival] [get_full_name $pin]"
    }
  }
}
puts "SKEW done"
