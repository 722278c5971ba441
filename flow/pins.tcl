source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# M4 and M5 tracks: offset 0.012, pitch 0.048
proc on_track {value} {
  expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

# spread pins evenly over the span, on whole tracks, centred
proc spread {names edge from to} {
  set count [llength $names]
  set step [expr {0.048 * floor(($to - $from) / $count / 0.048)}]
  if {$step < 0.096} {
    error "[llength $names] pins do not fit between $from and $to on the $edge edge"
  }
  set start [expr {($from + $to - $step * ($count - 1)) / 2.0}]
  set position $start
  foreach name $names {
    place_on $name $edge $position
    set position [expr {$position + $step}]
  }
}

proc place_on {name edge position} {
  global die_width die_height
  set position [on_track $position]
  switch $edge {
    west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.240 0.024} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary }
  }
}

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# crossbar, west edge: data bytes with their mask bits from the north, then control
set west {}
for {set byte 0} {$byte < 32} {incr byte} {
  lappend west "xbar_req_mask\[$byte\]" {*}[bits xbar_req_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
lappend west xbar_req_valid xbar_req_ready {*}[bits xbar_req_op 0 1] {*}[bits xbar_req_addr 0 34]
spread [lreverse $west] west $core_y0 $core_y1

# fill, east edge: returned words in the north half, requests in the south
set east {}
for {set word 0} {$word < 4} {incr word} {
  lappend east {*}[bits fill_rsp_data [expr {64 * $word}] [expr {64 * $word + 63}]]
  lappend east {*}[bits fill_rsp_check [expr {8 * $word}] [expr {8 * $word + 7}]]
}
lappend east fill_rsp_valid fill_rsp_ready {*}[bits fill_rsp_id 0 5] {*}[bits fill_rsp_sector 0 1]
lappend east fill_req_valid fill_req_ready {*}[bits fill_req_id 0 5] {*}[bits fill_req_sectors 0 3] {*}[bits fill_req_line 0 32]
spread [lreverse $east] east $core_y0 $core_y1

# lane spans from the placed register files
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {u_data_w(\d)_s\d} [$inst getName] -> word] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[dict exists $lanes $word]} {
      lassign [dict get $lanes $word] low high
      set x0 [expr {min($x0, $low)}]
      set x1 [expr {max($x1, $high)}]
    }
    dict set lanes $word [list $x0 $x1]
  }
}

# l2 bank, north edge: each word above its own lane, read and write bits side by side
for {set word 0} {$word < 4} {incr word} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set index [expr {64 * $word + $bit}]
    lappend names "l2_rd_data\[$index\]" "l2_wr_data\[$index\]"
    if {$bit == 31} {
      for {set check 0} {$check < 8} {incr check} {
        set index [expr {8 * $word + $check}]
        lappend names "l2_rd_check\[$index\]" "l2_wr_check\[$index\]"
      }
    }
  }
  spread $names north {*}[dict get $lanes $word]
}
set control [list l2_rd_valid l2_rd_ready {*}[bits l2_rd_id 0 5] {*}[bits l2_rd_sector 0 1] \
  l2_wr_valid l2_bank_free {*}[bits l2_wr_addr 0 34]]
spread $control north [lindex [dict get $lanes 1] 1] [lindex [dict get $lanes 2] 0]

# South edge: the clock at the west corner, then reset, test controls and status, and the chain ends under
# their stripes. The status outputs stand next to rst_n, close to the reset synchronizer whose port gate
# holds them low during reset.
set position [expr {$core_x0 + 1.0}]
foreach name {clk rst_n scan_en scan_mode stat_ecc_corrected stat_ecc_uncorrectable} {
  place_on $name south $position
  set position [expr {$position + 0.384}]
}
set chains $::env(SCAN_CHAINS)
set stripe [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$core_x0 + $chain * $stripe}]
  place_on "scan_in\[$chain\]" south [expr {$left + 0.3 * $stripe}]
  place_on "scan_out\[$chain\]" south [expr {$left + 0.7 * $stripe}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}

write_db $::env(OUTPUT_DB)
