source flow/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set pitch $::env(GRID_STRAP_PITCH)
set width $::env(GRID_STRAP_WIDTH)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M8 straps lie parallel to the rails and would stop the via stacks of any rail beneath them, so each is a
# narrow strap along the middle of a row, clear of both rails. The VDD and VSS straps stand 55 rows apart.
set m8_width 0.08
set m8_pitch [expr {110 * 0.27}]
set m8_offset [expr {0.135 + 0.27 * round(($m8_pitch / 4.0 - 0.135) / 0.27) - $m8_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER

# M9: one VDD and one VSS strap across each column of register files, found by query, a pair in each
# channel between columns, and straps at the mesh pitch over the logic beside them
set macro_width 0
set columns {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    set box [$inst getBBox]
    dict set columns [expr {[$box xMin] / double($dbu)}] 1
    set macro_width [expr {[$box getDX] / double($dbu)}]
  }
}
set columns [lsort -real [dict keys $columns]]
set straps {}
set previous {}
foreach x $columns {
  lappend straps VDD [expr {$x + 1.5}] VSS [expr {$x + $macro_width - 1.5 - $width}]
  if {$previous ne "" && $x - $previous - $macro_width > 4.0} {
    set middle [expr {($previous + $macro_width + $x) / 2.0}]
    lappend straps VDD [expr {$middle - 3.0 - $width}] VSS [expr {$middle + 3.0}]
  }
  set previous $x
}
set net VSS
for {set x [expr {[lindex $columns 0] - $pitch / 4.0 - $width}]} {$x > $core_x0 + 1.0} {set x [expr {$x - $pitch / 2.0}]} {
  lappend straps $net $x
  set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
}
set net VDD
for {set x [expr {[lindex $columns end] + $macro_width + $pitch / 4.0}]} {$x + $width < $core_x1 - 1.0} {set x [expr {$x + $pitch / 2.0}]} {
  lappend straps $net $x
  set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
}
foreach {net x} $straps {
  # the offset gives the strap's centre
  add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset [expr {$x - $core_x0 + $width / 2.0}] -number_of_straps 1 -nets $net
}
# four columns of cuts are enough for a rail, and keep the stack narrow for M3 to M7 routing
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# register files: M4 supply stripes up to the M9 straps above them
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name macros -macro -instances $macros -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
