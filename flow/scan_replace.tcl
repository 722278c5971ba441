source flow/load.tcl

# The platform's scan_replace crashes on this kit, so each plain flop is swapped here for its scan twin
# under the same name. The reset synchronizer's flops stay plain and out of the chains.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[string match *u_reset_sync* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

puts "scan flops: $replaced"
puts "plain flops kept: [llength $kept] $kept"
write_db $::env(OUTPUT_DB)
