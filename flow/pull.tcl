# Register pull for the 1.2 GHz grade. Global placement can leave a register beside its driver, at the edge the
# data comes from, with a chain of buffers running to the logic that it feeds. The bits PULL_BITS of the register
# PULL_REGISTERS are each moved, with that chain, to the middle of the cells where their fanout first branches.

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# a net's loads without scan inputs, since the next flop of a chain is no reason to stay
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend result [$iterm getInst]
    }
  }
  return $result
}

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  foreach bit [split $::env(PULL_BITS) ,] {
    if {[string first "$::env(PULL_REGISTERS)\\\[$bit\\\]" [$inst getName]] == 0} {
      lappend registers $inst
    }
  }
}
if {![llength $registers]} {
  error "register pull: no bit $::env(PULL_BITS) of $::env(PULL_REGISTERS) found"
}

foreach register $registers {
  set chain [list $register]
  while {1} {
    set cells [loads [lindex [output_nets [lindex $chain end]] 0]]
    if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
      break
    }
    lappend chain [lindex $cells 0]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap cell $cells {lindex [$cell getLocation] 0}]] / [llength $cells])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap cell $cells {lindex [$cell getLocation] 1}]] / [llength $cells])}]
  lassign [$register getLocation] from_x from_y
  foreach cell $chain {
    $cell setLocation $x $y
  }
  puts [format "register pull: %s and %d buffers from %.1f %.1f to %.1f %.1f, beside %d loads" [$register getName] \
    [expr {[llength $chain] - 1}] [expr {$from_x / 1000.0}] [expr {$from_y / 1000.0}] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [llength $cells]]
}
