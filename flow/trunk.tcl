read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(REPORTS)

# The router tapers a net with a non-default rule to the default rule at each pin, but it reads no taper
# back from a database. Every later routing session therefore holds the tree's pin access on M1 to M3 to the
# rule's double spacing of 36 nm, which an access 18 to 27 nm from a rail cannot meet. The copy of each rule
# made here keeps the double spacing on the clock's routing layers and takes the LEF's width and spacing below
# them, so that pin access keeps the default rule in the repair stage and in B0. Every layer keeps an entry,
# because the router's writer stops on a net piece whose layer has none.
set nm [expr {[$tech getDbUnitsPerMicron] / 1000.0}]
set low [[$tech findLayer $::env(MIN_CLOCK_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set copies [dict create]
set lines {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "trunk rule: [$net getName] has the non-default rule [$rule getName] but is not a clock net"
  }
  set name [$rule getName]
  if {![dict exists $copies $name]} {
    set copy_name ${name}_$::env(MIN_CLOCK_ROUTING_LAYER)_$::env(MAX_ROUTING_LAYER)
    set copy [odb::dbTechNonDefaultRule_create $block $copy_name]
    if {$copy eq "NULL"} {
      error "trunk rule: $copy_name could not be created"
    }
    set layers {}
    set routing 0
    foreach layer [$tech getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set level [$layer getRoutingLevel]
      set width [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      if {$level < $low} {
        set width [$layer getWidth]
        set spacing [$layer getSpacing]
      } elseif {$level <= $high} {
        incr routing
      }
      set copy_rule [odb::dbTechLayerRule_create $copy $layer]
      $copy_rule setWidth $width
      $copy_rule setSpacing $spacing
      lappend layers [format "%s %g/%g nm" [$layer getName] [expr {$width / $nm}] [expr {$spacing / $nm}]]
    }
    if {$routing != $high - $low + 1} {
      error "trunk rule: $name has rules on $routing of the [expr {$high - $low + 1}] clock routing layers"
    }
    dict set copies $name [list $copy 0]
    lappend lines "$copy_name: width/spacing [join $layers {, }]"
  }
  lassign [dict get $copies $name] copy count
  $net setNonDefaultRule $copy
  dict set copies $name [list $copy [incr count]]
}
if {![dict size $copies]} {
  error "trunk rule: no net has a non-default rule"
}
dict for {name entry} $copies {
  lassign $entry copy count
  lappend lines "$name replaced by [$copy getName] on $count clock nets"
}

set file [open $reports/trunk_rule.rpt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
write_db $::env(OUTPUT_DB)
