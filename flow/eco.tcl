# Extraction rewrites every wire that it reads and drops the router's patches, so a database extracted in
# the routing session sends the router back over the whole block. Each part of a round (ECO_PART) is
# therefore an openroad run of its own. Lines starting with "eco-pass: " hand values to the next part, and
# lines starting with "eco: " go to the report.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

proc peak_memory_mb {} {
  set file [open /proc/self/status]
  set status [read $file]
  close $file
  regexp {VmHWM:\s+(\d+)} $status -> kb
  return [expr {$kb / 1024}]
}

proc note {line} {
  puts "eco: $line"
}

proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "eco: %s took %.0f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Sign-off sets the platform's cut resistances on the technology before it extracts. The RC file gives
# them in kilo-ohms, and none for V9, which no signal net uses.
proc cut_resistances {} {
  set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set cuts {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      dict set cuts $layer [expr {$kohms * 1000.0}]
    }
  }
  close $file
  return $cuts
}

# design at both corners
proc read_design {db} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $db
  if {!$::env(ECO_SDC_ON_WIRES)} {
    read_constraints
  }
}

# The port budgets count from the register whose clock arrival is nearest the mean (at_mean_arrival), which
# the SDC picks from the arrivals that it finds when it is read. Read before the parasitics, it ranked the
# registers without wires, and at FF the pick launched the inputs 3.45 ps later than sign-off's, which reads
# the SPEF first (run 34). ECO_SDC_ON_WIRES=1 reads it after them, at every level. Without it A0's inputs were
# launched 4.7 ps late at FF, and sign-off found 1.4 ps of hold missing on them (run 46).
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_max_transition 70 -clock_path [all_clocks]
}

# With both corners loaded, one register serves both. Sign-off picks one at each corner alone, and on the
# grade the two launched the FF inputs 0.22 ps apart although both lay within 0.05 ps of the mean (run 34).
proc note_port_reference {} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock name
    # the means first, since measuring them brings the arrivals up to date
    set means [lmap corner {slow fast} {mean_clock_arrival $clock $corner}]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets [lmap corner {slow fast} mean $means {
      format "%s %+.2f ps" $corner [expr {[sta::time_sta_ui [dict get $arrivals $corner]] - $mean}]
    }]
    note "port budgets of $clock count from $name, off the mean arrival by [join $offsets {, }]"
  }
}

# one SPEF for both corners
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Hold is also read with the test controls free, as hold repair sees it. Returns 1 when nothing misses, and
# hold counts as a miss under ECO_HOLD_TARGET (ps), which B0 and the 1.2 GHz grade set for flat timing at the top.
proc report_slacks {when} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  foreach corner {slow fast} {
    set hold_free($corner) [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  set_case_analysis 0 $controls
  set clean 1
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set report $::env(REPORTS)/eco_slew_round$::env(ECO_ROUND)_${when}_$corner.rpt
    report_check_types -scenes $corner -max_slew -violators > $report
    set file [open $report]
    set slew [regexp -all {VIOLATED} [read $file]]
    close $file
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    note [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), hold with test controls free %.1f ps, pins over the slew limit %d" \
      $when $corner $setup [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      $hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $hold_free($corner) $slew]
    if {$setup < 0 || $hold < $::env(ECO_HOLD_TARGET) || $hold_free($corner) < $::env(ECO_HOLD_TARGET) || $slew > 0} {
      set clean 0
    }
  }
  lassign [clock_slew] slew pin
  note [format "%s: worst slew on a clock net %.1f ps, at %s" $when $slew $pin]
  return $clean
}

# worst clock load slew
proc clock_slew {} {
  set worst 0.0
  set where none
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set where $name
        }
      }
    }
  }
  return [list $worst $where]
}

# router markers in a report: type, layer, nets, box (um) and instances of each
proc read_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set sources [split [string trim $sources]]
    lappend markers [list [string trim $type] $layer [lsort [lsearch -all -inline $sources net:*]] \
      $x0 $y0 $x1 $y1 [lsearch -all -inline $sources inst:*]]
  }
  if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
    error "eco: $report holds a marker that could not be read"
  }
  return $markers
}

# A marker was in the input when the input holds one of the same type, layer and nets whose box lies within
# 1 um of it. Both sides are the router's own markers, so a non-default rule's spacing counts.
proc new_markers {markers kept} {
  lmap marker $markers {
    lassign $marker type layer nets x0 y0 x1 y1
    set found 0
    foreach old $kept {
      lassign $old old_type old_layer old_nets ox0 oy0 ox1 oy1
      if {$old_type eq $type && $old_layer eq $layer && $old_nets eq $nets
          && $ox0 <= $x1 + 1 && $ox1 >= $x0 - 1 && $oy0 <= $y1 + 1 && $oy1 >= $y0 - 1} {
        set found 1
        break
      }
    }
    expr {$found ? [continue] : $marker}
  }
}

# repair_design buffers a net by its placement estimate, so a net whose routed wire detours stays over the slew
# limit on its extracted wire (B0's _123233_/C in run 46, 18 um from its driver and 42 um of wire). The driver of
# such a pin takes its SLVT twin, which keeps the footprint and the wire.
proc swap_slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {[string match *_L [[$inst getMaster] getName]] && $twin ne "NULL" && ![$inst isDoNotTouch]} {
      dict set drivers [$inst getName] [list $inst $twin]
    }
  }
  dict for {name pair} $drivers {
    [lindex $pair 0] swapMaster [lindex $pair 1]
  }
  note "drivers of pins over the slew limit swapped to SLVT: [dict size $drivers][expr {[dict size $drivers] ? " ([join [dict keys $drivers] {, }])" : {}}]"
  return [dict size $drivers]
}

# defaults
foreach {name value} {ECO_ROUNDS 1 ECO_AREA 0 ECO_CLOCK_SLEW 0 ECO_REPAIR 1 ECO_SDC_ON_WIRES 0 ECO_HOLD_TARGET 0
                      ECO_SLEW_SWAP 0 ECO_SKEW_ROOM 0} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : ""}]

# extraction
if {$part eq "extract"} {
  read_db $::env(ECO_DB)
  set tech [ord::get_db_tech]
  dict for {layer ohms} [cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  puts "part peak memory: [peak_memory_mb] MB"
  exit
}

# timing
if {$part eq "timing"} {
  read_design $::env(ECO_DB)
  read_parasitics $::env(ECO_SPEF)
  if {$::env(ECO_SDC_ON_WIRES)} {
    read_constraints
  }
  note_port_reference
  set clean [report_slacks after]
  # The round's own routing can leave a pin over the slew limit (B0's _107234_/A at 71.06 ps after the third
  # round of run 47). A swap needs no new wire, so it is made here on the routed database, and the round is
  # timed again.
  if {$::env(ECO_SLEW_SWAP)} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    set swapped [swap_slew_drivers $::env(REPORTS)/eco_slew_round$::env(ECO_ROUND)_routed_swap.rpt]
    set_case_analysis 0 $controls
    if {$swapped} {
      write_db $::env(ECO_DB)
      set clean [report_slacks swapped]
    }
  }
  puts "eco-pass: ECO_CLEAN $clean"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(REPORTS)/eco_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::env(REPORTS)/eco_hold.rpt
  puts "part peak memory: [peak_memory_mb] MB"
  exit
}

# repair and placement
if {$part eq "repair"} {
  read_design $::env(INPUT_DB)
  # wire model of changed nets
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_thread_count $::env(THREADS)
  set_dont_use $::env(SYNTH_DONT_USE)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reports $::env(REPORTS)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  # Slew repair aims 5% under the limit, because rerouted wires differ from the estimate.
  set slew_margin 5
  set delay_cell BUFx2_ASAP7_75t_L
  set test_controls [get_ports {scan_en scan_mode}]

  # fillers out until routing is done
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict incr fillers [[$inst getMaster] getName]
    }
  }
  if {[dict size $fillers]} {
    remove_fillers
  }
  puts "eco-pass: ECO_FILLERS [dict keys $fillers]"
  note "fillers taken out: [expr {[dict size $fillers] ? $fillers : {none}}]"

  # global route settings
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4

  # Changed nets are estimated by placement and the rest keep the extracted parasitics. Global route
  # estimates restored from the routed guides miss pins on about a thousand nets (EST-0026), and
  # repair_design then stops (RSZ-0074).
  global_route -start_incremental
  estimate_parasitics -placement
  read_parasitics $::env(ECO_SPEF)
  if {$::env(ECO_SDC_ON_WIRES)} {
    read_constraints
  }
  step "timing before repair" {
    report_slacks before
  }

  # state before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Clock nets and pure clock buffers are held. Clock gates stay free, because a buffer in front of a
  # held cell's pin is refused (RSZ-3006) and their enables may need one. They are checked after repair.
  set tree_cells {}
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tree_cells [$iterm getInst]
      }
    }
  }
  proc passes_clock_only {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        return 0
      }
    }
    return 1
  }
  # flags cleared before the write
  set held {}
  set buffers [lmap inst $tree_cells {expr {[passes_clock_only $inst] ? $inst : [continue]}}]
  foreach object [concat $tree_nets $buffers] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch true
      lappend held $object
    }
  }
  note "clock tree: [llength $tree_cells] cells and [llength $tree_nets] nets; held: the nets and [llength $buffers] buffers"

  # Hold buffers are taken out most spare slack first, up to ECO_AREA um2, while the slack through each
  # less its fast-corner delay stays at the margin. The slack is read again before each removal, so a
  # chain loses only what its endpoint can spare. Hold repair, which follows, covers a pin that ends up
  # short at SS.
  # remove_buffers stops in the incremental global route on the first load it cannot join (GRT-0703),
  # so buffers are taken out in the database, and the joined nets are estimated like new ones.
  proc remove_hold_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]
        || [$input isDoNotTouch] || [$output isDoNotTouch]} {
      return {}
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    foreach iterm [concat $loads [list [$inst findITerm A] [$inst findITerm Y]]] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    return [list $input $output]
  }
  proc spare_hold {name} {
    set input [sta::find_pin $name/A]
    set output [sta::find_pin $name/Y]
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack]} {
      return -1e9
    }
    return [expr {$slack - max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  }
  # parasitics less the nets in skip
  proc filter_spef {spef out skip} {
    set input [open $spef]
    set output [open $out w]
    set names [dict create]
    set keep 1
    while {[gets $input line] >= 0} {
      if {[string index $line 0] eq "*"} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
          dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
          set name [expr {[dict exists $names $net] ? [dict get $names $net] : [string map {\\ {}} $net]}]
          set keep [expr {![dict exists $skip $name]}]
        }
      }
      if {$keep} {
        puts $output $line
      }
      if {$line eq "*END"} {
        set keep 1
      }
    }
    close $input
    close $output
  }
  # A clock net with a load over ECO_CLOCK_SLEW is split at the middle of the longer side of its box. The
  # far half goes to a copy of the driver at that half's centre, fed from the driver's input. The far
  # loads' slew comes mostly from the wire. B0 may not do this, since it adds a clock buffer.
  set joined [dict create]
  set emptied {}

  # Useful skew at the tree's padding buffers (1.2 GHz grade). The tree stage pads an early group of registers
  # up to the latest one, and a group that launches the drain choice then starts its paths 30 ps late (run 46's
  # grade: three padded groups launched 245 of the 265 failing paths at placement). A padding buffer whose
  # registers launch a path short of setup, while their own inputs can spare its delay and the setup margin, is
  # taken out, and its registers join the net above it. Its earliest register must stay within ECO_SKEW_ROOM of
  # the latest clock pin. All the removals are chosen on the timing as read, and hold is repaired in the later
  # rounds.
  if {$::env(ECO_SKEW_ROOM) > 0} {
    step "padding removal" {
      set arrivals [dict create]
      set latest 0.0
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set pins [expr {[regexp {^(SDF|DFF)} $name] ? {CLK} : ([[$inst getMaster] isBlock] ? {rclk wclk} : {})}]
        foreach pin $pins {
          set arrival [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
          if {[string is double -strict $arrival]} {
            dict set arrivals [$inst getName]/$pin $arrival
            set latest [expr {max($latest, $arrival)}]
          }
        }
      }
      set chosen {}
      foreach pad [$block getInsts] {
        if {![string match clkpad_* [$pad getName]]} {
          continue
        }
        set output [[$pad findITerm Y] getNet]
        set clocks {}
        set inputs {}
        set earliest 1e9
        set flops_only 1
        foreach iterm [$output getITerms] {
          set inst [$iterm getInst]
          if {$inst eq $pad} {
            continue
          }
          if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set flops_only 0
            break
          }
          lappend clocks [sta::find_pin [$inst getName]/CLK]
          set earliest [expr {min($earliest, [dict get $arrivals [$inst getName]/CLK])}]
          foreach data [$inst getITerms] {
            if {[$data isInputSignal] && [[$data getMTerm] getName] ne "CLK"} {
              lappend inputs [sta::find_pin [$inst getName]/[[$data getMTerm] getName]]
            }
          }
        }
        if {!$flops_only || ![llength $clocks]} {
          continue
        }
        set delay [expr {[get_property [sta::find_pin [$pad getName]/Y] arrival_max_rise]
          - [get_property [sta::find_pin [$pad getName]/A] arrival_max_rise]}]
        set launch [find_timing_paths -from $clocks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set launch [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e9}]
        set capture [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set capture [expr {[llength $capture] ? [get_property [lindex $capture 0] slack] : 1e9}]
        if {$launch < 0 && $capture - $delay >= 5 && $latest - ($earliest - $delay) <= $::env(ECO_SKEW_ROOM)} {
          lappend chosen [list $pad [format "%s %.1f ps, launch %.1f, capture %.1f" [$pad getName] $delay $launch $capture]]
        }
      }
      foreach entry $chosen {
        set pad [lindex $entry 0]
        set input [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        foreach object [list $input $output $pad] {
          $object setDoNotTouch false
        }
        set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $pad ? [continue] : $iterm}}]
        foreach iterm [concat $loads [list [$pad findITerm A] [$pad findITerm Y]]] {
          $iterm disconnect
        }
        set held [lsearch -all -inline -not -exact $held $pad]
        set held [lsearch -all -inline -not -exact $held $output]
        set tree_cells [lsearch -all -inline -not -exact $tree_cells $pad]
        odb::dbInst_destroy $pad
        foreach iterm $loads {
          $iterm connect $input
        }
        $input setDoNotTouch true
        dict set joined [string map {\\ {}} [$input getName]] 1
        lappend emptied $output
      }
      note "padding buffers removed: [expr {[llength $chosen] ? [join [lmap entry $chosen {lindex $entry 1}] {; }] : {none}}]"
      if {[llength $chosen]} {
        filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF).kept $joined
        estimate_parasitics -placement
        read_parasitics $::env(ECO_SPEF).kept
        file delete $::env(ECO_SPEF).kept
      }
    }
  }

  if {$::env(ECO_CLOCK_SLEW) > 0} {
    step "clock net split" {
      set split {}
      foreach net $tree_nets {
        set worst 0.0
        set loads {}
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
        if {$worst <= $::env(ECO_CLOCK_SLEW) || $driver eq "NULL" || [llength $loads] < 2
            || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }
        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {
          list $iterm [lindex [[$iterm getInst] getLocation] $axis]
        }]]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set middle [lindex [lindex $sorted $half] 1]
        set far [expr {[lindex [$driver getLocation] $axis] < $middle ? $high : $low}]
        set sum_x 0
        set sum_y 0
        foreach entry $far {
          lassign [[[lindex $entry 0] getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        set input [[$driver findITerm A] getNet]
        set output [odb::dbNet_create $block [$net getName]_split]
        $output setSigType CLOCK
        # held objects refuse connections
        $input setDoNotTouch false
        $net setDoNotTouch false
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        foreach entry $far {
          set iterm [lindex $entry 0]
          set load [$iterm getInst]
          set load_held [$load isDoNotTouch]
          $load setDoNotTouch false
          $iterm disconnect
          $iterm connect $output
          $load setDoNotTouch $load_held
        }
        foreach object [list $input $net $copy $output] {
          $object setDoNotTouch true
        }
        lappend held $copy $output
        foreach changed [list $input $net $output] {
          dict set joined [string map {\\ {}} [$changed getName]] 1
        }
        lappend split [format "%s %.1f ps, %d of %d loads moved" [$net getName] $worst [llength $far] [llength $loads]]
      }
      note "clock nets split: [expr {[llength $split] ? [join $split {; }] : {none}}]"
    }
  }

  if {$::env(ECO_AREA) > 0} {
    step "hold buffer removal" {
      unset_case_analysis $test_controls
      set candidates {}
      foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend candidates [list [spare_hold [$inst getName]] [$inst getName]]
        }
      }
      set removed 0
      set removed_area 0.0
      set dbu [$block getDbUnitsPerMicron]
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate spare name
        if {$removed_area >= $::env(ECO_AREA) || $spare < $hold_margin} {
          break
        }
        if {[spare_hold $name] < $hold_margin} {
          continue
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set nets [remove_hold_buffer $inst]
        if {[llength $nets]} {
          incr removed
          set removed_area [expr {$removed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
          foreach net $nets {
            dict set joined [string map {\\ {}} [$net getName]] 1
          }
          lappend emptied [lindex $nets 1]
        }
      }
      set_case_analysis 0 $test_controls
      note [format "hold buffers removed: %d of %d, %.1f um2" $removed [llength $candidates] $removed_area]
    }
  }

  # fresh estimates for the changed nets
  if {[dict size $joined]} {
    filter_spef $::env(ECO_SPEF) $::env(ECO_SPEF).kept $joined
    estimate_parasitics -placement
    read_parasitics $::env(ECO_SPEF).kept
    file delete $::env(ECO_SPEF).kept
    if {$::env(ECO_CLOCK_SLEW) > 0} {
      lassign [clock_slew] slew pin
      note [format "worst slew on a clock net after the split, on estimates for the changed nets: %.1f ps, at %s" $slew $pin]
    }
  }

  # Slew and hold are repaired with the test controls free, as in the earlier stages, so that shift
  # paths are covered too.
  if {$::env(ECO_REPAIR)} {
    step "slew repair" {
      unset_case_analysis $test_controls
      repair_design -slew_margin $slew_margin
      set_case_analysis 0 $test_controls
    }
    if {$::env(ECO_SLEW_SWAP)} {
      step "slew driver swap" {
        unset_case_analysis $test_controls
        swap_slew_drivers $reports/eco_slew_round$::env(ECO_ROUND)_swap.rpt
        set_case_analysis 0 $test_controls
      }
    }
    # Rebuffering builds each net's tree from the global routes restored from the routed guides, and on a net
    # rerouted in an earlier round these can miss a pin (RSZ-0074, run 44's fourth round). Setup repair is then
    # done again without rebuffering.
    step "setup repair" {
      if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal} message]} {
        if {![string match *RSZ-0074* $message]} {
          error $message
        }
        note "setup repair stopped on RSZ-0074, repeated without rebuffering"
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering
      }
      # the 1.2 GHz grade's threshold-voltage plan, as in the tree and global route stages; a swap keeps the
      # footprint and the pins, so the cell's wires stay
      if {[info exists ::env(ECO_SLVT_SLACK)]} {
        source flow/vt_plan.tcl
        swap_critical_to_slvt $::env(ECO_SLVT_SLACK) $::env(SLVT_SHARE)
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
      }
    }
    step "hold repair" {
      # the library's hold buffers first, as in the tree and global route stages
      unset_case_analysis $test_controls
      unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
      set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
      # Repair can stop short of the margin (RSZ-0064). A buffer is then put at each pin still short,
      # and kept only while its setup slack and the worst setup slack stay at 5 ps or more.
      set mended 0
      set refused 0
      set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin -sort_by_slack]
      # paths go stale, names do not
      set names [lmap end $ends {get_full_name [$end pin]}]
      set_case_analysis 0 $test_controls
      set setup_floor [expr {min(5.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
      foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [$pin is_top_level_port] || [get_property $pin slack_max] < 25.0} {
          incr refused
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -location $location
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match eco_hold* [$buffer getName]]} {
          error "no buffer in front of $name"
        }
        if {[get_property $pin slack_max] < 5.0
            || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor} {
          remove_buffers [$buffer getName]
          incr refused
        } else {
          incr mended
        }
      }
      note "pins short of the hold margin after hold repair: [llength $ends], mended with $delay_cell: $mended, left: $refused"
      set_case_analysis 0 $test_controls
    }
  }

  set tree_changed [lmap inst $tree_cells {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    expr {[lrange [dict get $before [$inst getName]] 0 1] eq $now ? [continue] : [$inst getName]}
  }]
  if {[llength $tree_changed]} {
    error "repair changed [llength $tree_changed] clock tree cells, first [lindex $tree_changed 0]"
  }

  # A Vt swap keeps outline and pin shapes, so it needs neither placement nor new wires.
  proc same_layout {before after} {
    if {$before eq $after} {
      return 1
    }
    set key "$before $after"
    if {![dict exists $::layouts $key]} {
      set shapes {}
      foreach name [list $before $after] {
        set master [[ord::get_db] findMaster $name]
        set pins [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        lappend shapes [lsort $pins]
      }
      dict set ::layouts $key [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
    }
    return [dict get $::layouts $key]
  }
  set layouts [dict create]

  # A marker that the last round left between a net and a cell's own shapes is taken away by moving the net's
  # cells beside it: in the grade's runs 35 and 37 a slew buffer's output met a scan flop's M2 pin that it abutted,
  # and the router kept the same three end-of-line markers through every iteration of two rounds, since neither
  # cell could move. Such a cell is legalized again with a free site on either side, and its nets are routed
  # again. Only ECO_MARKER_MOVES=1 does this.
  set marker_cells {}
  if {[info exists ::env(ECO_MARKER_MOVES)] && $::env(ECO_MARKER_MOVES)
      && [info exists ::env(ECO_NEW_MARKERS)] && $::env(ECO_NEW_MARKERS) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$dbu / 2}]
    set kept [read_markers $reports/eco_drc_input.rpt]
    foreach marker [new_markers [read_markers $reports/eco_drc.rpt] $kept] {
      lassign $marker type layer nets x0 y0 x1 y1 insts
      foreach source $nets {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || "inst:[$inst getName]" in $insts
              || [$inst getPlacementStatus] ne "PLACED" || $inst in $marker_cells
              || [$box xMin] > $x1 * $dbu + $reach || [$box xMax] < $x0 * $dbu - $reach
              || [$box yMin] > $y1 * $dbu + $reach || [$box yMax] < $y0 * $dbu - $reach} {
            continue
          }
          lappend marker_cells $inst
        }
      }
    }
    note "cells moved away from the last round's router markers: [llength $marker_cells] ([join [lmap inst $marker_cells {$inst getName}] {, }])"
  }

  # legalize new and resized cells only, and the cells at markers
  step placement {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && $inst ni $marker_cells
          && [same_layout [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $marker_cells {
      dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $reports/eco_placement.rpt
  }

  # changes and nets to reroute
  set added 0
  set swapped 0
  set resized 0
  set moved 0
  set moved_alone 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      lappend changed_cells $inst
      continue
    }
    lassign [dict get $before $name] master location orient
    set now [[$inst getMaster] getName]
    set is_swapped [expr {$master ne $now && [same_layout $master $now]}]
    set is_resized [expr {$master ne $now && !$is_swapped}]
    set is_moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    incr swapped $is_swapped
    incr resized $is_resized
    incr moved $is_moved
    incr moved_alone [expr {$is_moved && !$is_resized}]
    if {$is_resized || $is_moved} {
      lappend changed_cells $inst
    }
  }
  set count [llength [$block getInsts]]
  set removed [expr {[dict size $before] - ($count - $added)}]
  note [format "cells added %d, removed %d, resized %d, swapped to the other Vt %d, moved %d (%.3f%% of %d cells), moved without a new master %d" \
    $added $removed $resized $swapped $moved [expr {100.0 * $moved / $count}] $count $moved_alone]

  set reroute [dict create]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {![$net isSpecial] && [llength $pins]
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
      dict set reroute $name $net
    }
  }
  set unwired 0
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  note "nets to route again: [dict size $reroute] ([expr {[dict size $reroute] - $unwired}] of them new or unwired by repair)"

  # emptied nets, kept through the timing work
  foreach net $emptied {
    odb::dbNet_destroy $net
  }

  step "incremental global route" {
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -allow_congestion
  }
  foreach object $held {
    $object setDoNotTouch false
  }
  write_db $::env(ECO_PLACED)
  puts "part peak memory: [peak_memory_mb] MB"
  exit
}

# Routing, one iteration at a time. The first iteration routes only the unrouted nets but still visits
# every window, so it uses windows of 42 gcells: in the router's 7 the block passed 15 GB. The next two
# rip up routed wires where markers are, which the router's own second and third iterations never do.
# With 100 markers or fewer the router stays on the guides of the marked nets, and an iteration that
# clears nothing widens to 9 windows round each marker, so the costs change every iteration.
# Routing stops once every marker left was in the stage's input already, else it runs
# the whole schedule. The first iteration leaves its markers on its own window edges, which are also edges
# of an unshifted 21-gcell window, so the second iteration is shifted by half a window. The other order
# is kept for a second session (ECO_SHIFT_LAST) after DRT-1231: a marker window can take in a pin but not
# its access point, and the router then stops (run 46's A0 round 2).
if {$part eq "route"} {
  read_db $::env(ECO_PLACED)
  set_thread_count $::env(THREADS)
  set block [ord::get_db_block]
  set reports $::env(REPORTS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set kept_wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set kept_wires [$net getName] [drt::route_layer_lengths [$net getWire]]
    }
  }
  # Markers are judged against those that the last routing session kept in the stage's input, which the
  # first round writes out. A later round's input holds the earlier rounds' markers too.
  set kept_report $reports/eco_drc_input.rpt
  if {![file exists $kept_report]} {
    close [open $kept_report w]
    set category [$block findMarkerCategory DRC]
    if {$category ne "NULL"} {
      $category writeTR $kept_report
    }
  }
  set kept [read_markers $kept_report]
  note "router markers kept in the stage's input: [llength $kept]"
  #   size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
  # ripup: 0 nets in markers, 1 all nets, 2 nets near markers, 3 unrouted nets only
  set schedule {
    {42 0 3 8 0 8 0.95 3 1}
    {21 -10 8 8 32 16 0.95 0 0} {21 0 8 16 32 24 0.95 0 0}
    {7 0 8 32 32 32 0.95 0 0} {7 -3 8 32 32 80 0.95 0 0} {7 -5 8 8 32 80 0.95 2 0}
    {7 0 8 64 64 80 0.95 0 0} {7 -3 8 8 32 400 0.95 2 0} {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 32 32 32 0.95 0 0} {7 -4 8 32 32 80 0.95 0 0} {7 -6 8 64 64 80 0.95 0 0}
  }
  if {[info exists ::env(ECO_SHIFT_LAST)]} {
    set schedule [lreplace $schedule 1 2 {21 0 8 8 32 16 0.95 0 0} {21 -10 8 16 32 24 0.95 0 0}]
  }
  set last [expr {min($::env(DRT_END_ITER), [llength $schedule] - 1)}]
  # reports of an earlier round
  file delete {*}[glob -nocomplain $reports/eco_drc.rpt $reports/eco_drc.rpt-*.rpt]
  set start [clock milliseconds]
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 -single_step_dr
  set markers {}
  set times [list [expr {([clock milliseconds] - $start) / 1000}]]
  for {set iteration 0} {$iteration <= $last} {incr iteration} {
    drt::step_dr {*}[lindex $schedule $iteration]
    lappend markers [drt::detailed_route_num_drvs]
    lappend times [expr {([clock milliseconds] - $start) / 1000}]
    # new markers, reported from the second iteration on
    set new [lindex $markers end]
    if {$iteration > 0 && [file exists $reports/eco_drc.rpt-$iteration.rpt]} {
      set new [llength [new_markers [read_markers $reports/eco_drc.rpt-$iteration.rpt] $kept]]
    }
    puts "router iteration $iteration: [lindex $markers end] markers, $new not in the stage's input, at [lindex $times end] s"
    if {$new == 0} {
      break
    }
  }
  drt::step_end
  note "router markers after each iteration: [join $markers {, }]"
  set left [lindex $markers end]
  set new {}
  if {$left > 0} {
    set final [read_markers $reports/eco_drc.rpt]
    if {[llength $final] != $left} {
      error "eco: the router counted $left markers and its report holds [llength $final]"
    }
    set new [new_markers $final $kept]
  }
  note "router markers left: $left, not in the stage's input: [llength $new]"
  foreach marker [lrange $new 0 19] {
    lassign $marker type layer nets x0 y0 x1 y1
    note "new marker: $type on $layer, [join $nets { }], ($x0, $y0) - ($x1, $y1)"
  }
  puts "eco-pass: ECO_NEW_MARKERS [llength $new]"
  note "router seconds: [lindex $times 0] to its first iteration, then at the end of each: [join [lrange $times 1 end] {, }]"

  # An unrouted net gives the router no marker, so it is counted here. The router can take up the wire of a
  # net that it was not asked to route and leave the net without one, with no marker and no message (the 1.2 GHz
  # grade's first repair round lost l2_wr_data[27] so, beside new markers at the top edge, in runs 28 and 31).
  # The database is then written without fillers, and a routing session of its own routes such nets from
  # their guides, as the first iteration does for new nets. The stage stops on a net still open after it.
  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  note "signal nets with two or more pins and no wire: [llength $open_nets]"
  puts "eco-pass: ECO_OPEN_NETS [llength $open_nets]"
  if {[llength $open_nets]} {
    if {[info exists ::env(ECO_OPEN_RETRY)]} {
      error "eco: nets left without a wire after a session of their own: [join [lrange $open_nets 0 19] {, }]"
    }
    note "nets without a wire, routed again in a session of their own: [join [lrange $open_nets 0 19] {, }]"
    write_db $::env(OUTPUT_DB)
    puts "part peak memory: [peak_memory_mb] MB"
    exit
  }
  set rewired 0
  dict for {name lengths} $kept_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [drt::route_layer_lengths [$net getWire]] ne $lengths} {
      incr rewired
    }
  }
  note "nets routed before whose wires the router changed: $rewired of [dict size $kept_wires]"
  set shifted 0
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      incr shifted
    }
  }
  note "cells moved during routing: $shifted"

  if {[llength $::env(ECO_FILLERS)]} {
    filler_placement $::env(ECO_FILLERS)
  }
  global_connect
  check_placement -verbose -report_file_name $reports/eco_placement_final.rpt
  note "check_placement on the routed database: passed"
  check_antennas -report_file $reports/antennas_eco.rpt
  write_db $::env(OUTPUT_DB)
  puts "part peak memory: [peak_memory_mb] MB"
  exit
}

# Rounds, with each part's log beside OUTPUT_DB. Another repair round follows while the last one left a
# miss, up to ECO_ROUNDS. Area recovery runs in the first repair round only.
set output [file rootname $::env(OUTPUT_DB)]
set script [info script]
set passed [dict create]
set lines {}
set memory {}

proc run_part {name log settings} {
  set start [clock milliseconds]
  set settings [dict merge $::passed $settings [dict create ECO_PART $name]]
  set saved [dict create]
  dict for {key value} $settings {
    if {[info exists ::env($key)]} {
      dict set saved $key $::env($key)
    }
    set ::env($key) $value
  }
  set failed [catch {exec openroad -exit -no_init -threads $::env(THREADS) $::script > $log 2>@1}]
  foreach key [dict keys $settings] {
    unset ::env($key)
  }
  dict for {key value} $saved {
    set ::env($key) $value
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$failed || ![regexp {part peak memory: (\d+) MB} $text -> mb]} {
    error "eco: part $name failed, see $log"
  }
  foreach {line key value} [regexp -all -inline -line {^eco-pass: (\S+) (.*)$} $text] {
    dict set ::passed $key $value
  }
  foreach line [regexp -all -inline -line {^eco: .*$} $text] {
    puts $line
    lappend ::lines [string range $line 5 end]
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set line [format "part %s: %.0f s, peak memory %d MB" $name $seconds $mb]
  puts "eco: $line"
  lappend ::lines $line
  lappend ::memory $mb
}

# The clock split has a round of its own, so that repair reads the routed and extracted clock. Repair on
# estimates of the split nets misread their arrivals and left hold misses after routing.
set kinds [expr {$::env(ECO_CLOCK_SLEW) > 0 || $::env(ECO_SKEW_ROOM) > 0 ? {clock} : {}}]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lappend kinds repair
}
set input $::env(INPUT_DB)
set spef $output.input.spef
file delete $::env(REPORTS)/eco_drc_input.rpt
run_part extract $output.input_extraction.log [dict create ECO_ROUND 1 ECO_DB $input ECO_SPEF $spef]
set round 0
set first_repair 1
foreach kind $kinds {
  incr round
  set result $output.round$round.odb
  set log $output.round$round
  set settings [dict create ECO_ROUND $round INPUT_DB $input OUTPUT_DB $result]
  lappend lines "round $round ($kind) on [file tail $input]"
  puts "eco: [lindex $lines end]"
  if {$kind eq "clock"} {
    set round_settings [dict create ECO_AREA 0 ECO_REPAIR 0]
  } else {
    set round_settings [dict create ECO_AREA [expr {$first_repair ? $::env(ECO_AREA) : 0}] ECO_CLOCK_SLEW 0 ECO_SKEW_ROOM 0 \
      ECO_REPAIR 1]
    set first_repair 0
  }
  run_part repair $log.repair.log [dict merge $settings $round_settings [dict create ECO_SPEF $spef ECO_PLACED $output.placed.odb]]
  if {[catch {run_part route $log.routing.log [dict merge $settings [dict create ECO_PLACED $output.placed.odb]]} message]} {
    if {[catch {exec grep -q {DRT-1231} $log.routing.log}]} {
      error $message
    }
    lappend lines "round $round: the router stopped on DRT-1231 ([exec grep -m1 {DRT-1231} $log.routing.log]), routed again with the shifted window last"
    puts "eco: [lindex $lines end]"
    run_part route $log.routing_shift.log [dict merge $settings [dict create ECO_PLACED $output.placed.odb ECO_SHIFT_LAST 1]]
  }
  if {[dict get $passed ECO_OPEN_NETS] > 0} {
    lappend lines "round $round: [dict get $passed ECO_OPEN_NETS] nets left without a wire, routed in a session of their own"
    puts "eco: [lindex $lines end]"
    file rename -force $result $output.open.odb
    run_part route $log.routing_open.log [dict merge $settings [dict create ECO_PLACED $output.open.odb ECO_OPEN_RETRY 1]]
    file delete $output.open.odb
  }
  file delete $output.placed.odb
  if {$round > 1} {
    file delete $input $spef
  }
  set spef $output.round$round.spef
  run_part extract $log.extraction.log [dict merge $settings [dict create ECO_DB $result ECO_SPEF $spef]]
  run_part timing $log.timing.log [dict merge $settings [dict create ECO_DB $result ECO_SPEF $spef]]
  set input $result
  if {$kind eq "repair" && [dict get $passed ECO_CLEAN] && [dict get $passed ECO_NEW_MARKERS] == 0} {
    break
  }
}
file rename -force $input $::env(OUTPUT_DB)
file delete $output.input.spef $spef
lappend lines "rounds: $round, the last [expr {[dict get $passed ECO_CLEAN] ? {without} : {with}}] a timing or slew miss"
set new_markers [dict get $passed ECO_NEW_MARKERS]
lappend lines "router markers of the last round not in the stage's input: $new_markers"
lappend lines "peak memory: [tcl::mathfunc::max {*}$memory] MB (each part runs alone)"
puts "eco: [lindex $lines end]"

set file [open $::env(REPORTS)/eco.rpt w]
puts $file "repair rounds on [file tail $::env(INPUT_DB)], written to [file tail $::env(OUTPUT_DB)]"
foreach line $lines {
  puts $file $line
}
close $file

# Sign-off holds a net with a non-default rule to the LEF's spacing, so only the router sees a miss of the
# rule's own spacing. A round that leaves such a marker, or any other new one, fails the stage.
if {$new_markers > 0} {
  error "eco: the last round left $new_markers router markers that were not in the stage's input (see [file tail $::env(REPORTS)]/eco.rpt)"
}
