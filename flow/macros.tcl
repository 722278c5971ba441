source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# register files by master and name
set data {}
set valid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_data_w(\d)_s(\d)} $name -> word sector]} {
    dict set data $word $sector $name
  } elseif {[regexp {u_valid_s(01|23)} $name -> sectors]} {
    dict set valid $sectors $name
  } else {
    error "register file $name belongs to no lane"
  }
}
set data_count 0
dict for {word sectors} $data {
  incr data_count [dict size $sectors]
}
if {$data_count != 16 || [dict size $data] != 4 || [dict size $valid] != 2} {
  error "expected 16 data and 2 byte-valid register files"
}

set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# Rows stand on a 2.16 um grid, which holds whole cell rows and puts the M4 pins on track. They sit north
# of the middle by MACRO_SHIFT_Y, because the directory and miss table under them outweigh the return path.
set grid_y 2.16
set row_gap [expr {2 * [lindex $::env(MACRO_HALO) 1] + 2.0}]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set south_y [expr {$grid_y * round(($core_mid_y + $::env(MACRO_SHIFT_Y) - $height - $row_gap / 2.0) / $grid_y)}]
set north_y [expr {$grid_y * ceil(($south_y + $height + $row_gap) / $grid_y)}]

# four lanes of facing pairs, byte-valid file and its channel between lanes 1 and 2
set row_width [expr {4 * (2 * $width + $channel) + $width + $channel}]
set x0 [expr {0.054 * round(($core_mid_x - $row_width / 2.0) / 0.054)}]

foreach {row y west_sector east_sector valid_name} [list \
    north $north_y 0 1 [dict get $valid 01] \
    south $south_y 2 3 [dict get $valid 23]] {
  set x $x0
  for {set word 0} {$word < 4} {incr word} {
    if {$word == 2} {
      place_macro -macro_name $valid_name -location [list $x $y] -orientation MY
      set x [expr {$x + $width + $channel}]
    }
    place_macro -macro_name [dict get $data $word $west_sector] -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name [dict get $data $word $east_sector] -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

write_db $::env(OUTPUT_DB)
