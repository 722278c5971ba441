# targets that the limits file does not hold yet
set aspect_target 1.5
set utilization_max 54.0
set chain_count 16
set channel_range {10.0 14.0}

proc limit {key} {
  set file [open signoff/$::env(LEVEL).limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "signoff/$::env(LEVEL).limits.toml has no $key"
  }
  return $value
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ratio [expr {[$box dx] / double([$box dy])}]
  check [expr {abs($ratio - $aspect_target) <= 0.01 * $aspect_target}] \
    [format "%s aspect %.3f:1 (target %.1f:1)" $name $ratio $aspect_target]
}

# utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set message [format "utilization %.1f%% (at most %.0f%%)" $utilization $utilization_max]

# a miss listed in the pending list under the level's own key is reported, and does not fail the check
set pending ""
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach row [split [read $file] "\n"] {
    if {[lindex $row 0] eq "utilization-$::env(LEVEL)"} {
      set pending [string trim [string range $row [string length [lindex $row 0]] end]]
    }
  }
  close $file
}
set open 0
if {$utilization > $utilization_max && $pending ne ""} {
  puts "open  $message, pending utilization-$::env(LEVEL): $pending"
  set open 1
} else {
  check [expr {$utilization <= $utilization_max}] $message
}

# macros: rows and lanes
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set data {}
set valid {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set row [expr {[$box yMin] >= $middle_y ? "north" : "south"}]
  if {[regexp {u_data_w(\d)_s(\d)} $name -> word sector]} {
    set side [expr {$sector % 2 ? "east" : "west"}]
    dict set data $word $side $row $inst
    set wanted_row [expr {$sector < 2 ? "north" : "south"}]
    set wanted_orient [expr {$side eq "west" ? "MY" : "R0"}]
    check [expr {$row eq $wanted_row && [$inst getOrient] eq $wanted_orient}] \
      "$name: $row row, [$inst getOrient] (sector $sector: $wanted_row row, $side, $wanted_orient)"
  } elseif {[regexp {u_valid_s(01|23)} $name -> sectors]} {
    dict set valid $row $inst
    set wanted_row [expr {$sectors eq "01" ? "north" : "south"}]
    check [expr {$row eq $wanted_row && [$inst getOrient] eq "MY"}] "$name: $row row, [$inst getOrient] ($wanted_row row, MY)"
  }
}
check [expr {[llength $macros] == 18 && [dict size $data] == 4 && [dict size $valid] == 2}] "18 register files in four lanes"

foreach row {north south} {
  set previous_east ""
  for {set word 0} {$word < 4} {incr word} {
    set west [[dict get $data $word west $row] getBBox]
    set east [[dict get $data $word east $row] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    check [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
      [format "lane %d %s: pins face a %.2f um channel" $word $row $channel]
    if {$previous_east ne ""} {
      check [expr {[$west xMin] >= [$previous_east xMax]}] "lane $word $row lies east of lane [expr {$word - 1}]"
    }
    if {$word == 1} {
      set byte_valid [[dict get $valid $row] getBBox]
      set next [[dict get $data 2 west $row] getBBox]
      set channel [um [expr {[$next xMin] - [$byte_valid xMax]}]]
      check [expr {[$byte_valid xMin] >= [$east xMax] && $channel >= [lindex $channel_range 0]}] \
        [format "byte-valid file %s between lanes 1 and 2, pins on a %.2f um channel" $row $channel]
    }
    set previous_east $east
  }
}

# keep-outs: no row within the halo of a macro, and on a legalized database no cell either
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
  if {!$legal} {
    continue
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [$other isPlaced] && [overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
}
set what [expr {$legal ? "row or cell" : "row (cells not legalized yet)"}]
check [expr {$intruders == 0}] "keep-outs of $::env(MACRO_HALO) um around the register files hold no $what ($intruders found)"

# pins by interface and edge
set lanes {}
for {set word 0} {$word < 4} {incr word} {
  dict set lanes $word [list [[dict get $data $word west north] getBBox] [[dict get $data $word east north] getBBox]]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  switch -glob $name {
    xbar_* { set wanted {west M4} }
    fill_* { set wanted {east M4} }
    l2_*   { set wanted {north M5} }
    default { set wanted [list south $layer] }
  }
  if {[list $edge $layer] ne $wanted} {
    lappend misplaced "$name on $edge $layer"
  }
  if {[regexp {^l2_(rd|wr)_(data|check)\[(\d+)\]$} $name -> direction kind bit]} {
    set word [expr {$kind eq "data" ? $bit / 64 : $bit / 8}]
    lassign [dict get $lanes $word] west east
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [$west xMin] || $x > [$east xMax]} {
      lappend misplaced "$name is not above lane $word"
    }
  }
  if {$name eq "clk" && [$box xMax] > [$die xMin] + 0.1 * [$die dx]} {
    lappend misplaced "clk is not at the west end of the south edge"
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}
check [expr {[llength $misplaced] == 0}] "pins by interface, edge and lane ([llength $misplaced] misplaced)"

# scan chains, traced through buffers from scan_in to scan_out
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads [$output getNet]]
      }
    } elseif {$pin eq "SI"} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
set chained {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [loads $net]
    if {[llength $next] != 1} {
      set end "a fork or open after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict exists $chained [$next getName]] || [string match *u_reset_sync* [$next getName]]} {
      set end "[$next getName] twice or a synchronizer"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  puts "      chain $chain: $length flops to $end"
}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    lappend broken "[$inst getName] is in no chain"
  }
  if {[regexp {^DFF} $master] && ![string match *u_reset_sync* [$inst getName]]} {
    incr plain
  }
}
foreach line [lrange $broken 0 9] {
  puts "      $line"
}
check [expr {[llength $broken] == 0}] "$chain_count chains closed from scan_in to scan_out over [dict size $chained] scan flops"
check [expr {$plain == 0}] "no plain flop outside the reset synchronizer ($plain found)"

# layers: signals up to the limit's top layer, supply straps and pins above it
set top_layer [limit top_layer]
set supply_layer [limit top_supply_layer]
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to $top_layer)"
check [expr {$::env(SUPPLY_LAYERS) eq "M8 $supply_layer"}] "supply layers $::env(SUPPLY_LAYERS) (M8 $supply_layer)"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check [expr {[dict exists $layers M8] && [dict exists $layers $supply_layer] && [dict keys $pin_layers] eq $supply_layer}] \
    "$net_name shapes on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
}
set high 0
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $segments && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
check [expr {$high == 0}] "no signal wire above $top_layer ($high found)"

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] targets missed"
  exit 1
}
if {$open} {
  puts "check_floorplan: all targets met but the pending utilization"
} else {
  puts "check_floorplan: all targets met"
}
