source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set failures {}

# constraints: every name must match, every endpoint must be constrained
with_output_to_variable sdc_log {
  read_sdc $::env(CHECK_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no .* matched|matches nothing} $line]} {
    lappend failures "$::env(CHECK_SDC): $line"
  }
}
with_output_to_variable setup_log {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_log
if {[string trim $setup_log] ne ""} {
  lappend failures "$::env(CHECK_SDC): check_setup is not clean"
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode the gated
# registers, and scan inputs that they drive, read as unconstrained although sign-off times them. Those
# alone are let through, and counted.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [driver [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}
proc gated {inst} {
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set source [driver [[$inst findITerm CLK] getNet]]
  expr {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]}
}

with_output_to_variable unconstrained_log {
  check_setup -verbose -unconstrained_endpoints
}
set shift [string match *shift* $::env(CHECK_SDC)]
set gated_count 0
foreach line [split $unconstrained_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set slash [string last / $endpoint]
  if {$slash < 0} {
    set object [get_ports -quiet $endpoint]
  } else {
    set inst_name [string map [list "\[" "\\\[" "\]" "\\\]"] [string range $endpoint 0 [expr {$slash - 1}]]]
    set object [get_pins -quiet $inst_name[string range $endpoint $slash end]]
  }
  set excused 0
  if {$shift && $object ne ""} {
    set starts [get_fanin -flat -startpoints_only -to $object]
    set excused [expr {[llength $starts] > 0}]
    foreach start $starts {
      set start_inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] [get_full_name [$start instance]]]]
      if {![gated $start_inst]} {
        set excused 0
      }
    }
  }
  if {$excused} {
    incr gated_count
  } else {
    lappend failures "$::env(CHECK_SDC): unconstrained endpoint $endpoint"
  }
}
puts "$::env(CHECK_SDC): $gated_count endpoints behind clock gates held open by scan_en"

# macros: inside the core, on the grid, placed, apart
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: clean"
