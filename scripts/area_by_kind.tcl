# Cell area of a database by kind of cell, for the utilization record of a run: registers and clock gates,
# the tree's cells, the flow's buffers by the name prefix that each step gives them, taps, and the
# synthesized logic. Fill and decap cells are left out, as in the floorplan check.
# Usage: env PLACED_DB=build/flow/final.odb openroad -no_init -exit scripts/area_by_kind.tcl

read_db $::env(PLACED_DB)

proc kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[string match "TAPCELL*" $cell]} {
    return taps
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return registers
  }
  if {[string match "ICG*" $cell]} {
    if {[string match "*_icg_clone*" $name]} {
      return "clock gate clones"
    }
    return "clock gates"
  }
  if {[regexp {^(clkbuf|clkload|clkpad)} $name]} {
    return "clock tree"
  }
  if {[regexp {^(place|wire|load_slew|input|output|hold|rebuffer|split|clone|fanout|max_cap|max_length)} $name prefix]} {
    return "$prefix buffers"
  }
  return logic
}

set area [dict create]
set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILL|DECAP)} [$master getName]]} {
    continue
  }
  set key [kind $inst $master]
  dict incr count $key
  if {![dict exists $area $key]} {
    dict set area $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set total 0.0
foreach key [lsort [dict keys $area]] {
  puts [format "%-22s %8d cells %10.1f um2" $key [dict get $count $key] [dict get $area $key]]
  set total [expr {$total + [dict get $area $key]}]
}
puts [format "%-22s %8s       %10.1f um2" total "" $total]
