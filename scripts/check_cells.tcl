set hold_share_max 10.0
set slvt_share_max 25.0

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells leave out register files, taps and fill. Hold buffers are the ones that repair_timing names hold*, and
# those that the repair stage puts in front of a pin still short of its margin (eco_hold*).
set cells 0
set slvt 0
set hold 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(eco_)?hold} [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL  no cells in $::env(ROUTED_DB)"
  exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d, cell area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, %.1f um2" $hold $hold_area]
puts [format "SLVT cells %d" $slvt]

set failures 0
foreach {label value limit} [list "hold buffers, share of cell area" $hold_share $hold_share_max "SLVT, share of cells" $slvt_share $slvt_share_max] {
  if {$value > $limit} {
    puts [format "FAIL  %s %.2f%% (at most %.0f%%)" $label $value $limit]
    incr failures
  } else {
    puts [format "pass  %s %.2f%% (at most %.0f%%)" $label $value $limit]
  }
}
exit [expr {$failures > 0}]
