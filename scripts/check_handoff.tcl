set views $::env(HANDOFF_VIEWS)
set platform $::env(PLATFORM_DIR)
set part $::env(HANDOFF_CHECK)

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc read_corner {tag {corner ""}} {
  global platform
  set option {}
  if {$corner ne ""} {
    set option [list -corner $corner]
  }
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty {*}$option $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty {*}$option $platform/lib/NLDM/fakeregfile_128x64.lib
}

switch $part {
  abstract {
    # ABSTRACT
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/btb.lef
    set master [[ord::get_db] findMaster btb]
    if {$master eq "NULL"} {
      fault "btb.lef holds no macro btb"
      exit 1
    }
    if {[$master getType] ne "BLOCK"} {
      fault "btb is of class [$master getType], not BLOCK"
    }

    # PINS
    set signals {}
    set supplies {}
    set pin_boxes {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          dict set layers $layer 1
          if {[$mterm getSigType] ni {POWER GROUND}} {
            dict lappend pin_boxes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set layers [lsort [dict keys $layers]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        if {$layers ne "M9"} {
          fault "supply pin $name is on {$layers}, not on M9 alone"
        }
        continue
      }
      lappend signals $name
      if {[llength $layers] == 0} {
        fault "pin $name has no shape"
      }
      foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
          fault "pin $name is on $layer, above the signal layers"
        }
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      fault "supply pins are {$supplies}, not VDD and VSS"
    }

    # OBSTRUCTIONS
    # M1 to M7 must be obstructed over the L, which is less than the bounding
    # box, and no obstruction may touch a signal pin on its own layer.
    set area {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      dict incr area $layer [expr {wide([$box getDX]) * [$box getDY]}]
      if {![dict exists $pin_boxes $layer]} continue
      foreach pin [dict get $pin_boxes $layer] {
        lassign $pin name x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          fault "an obstruction on $layer touches pin $name"
        }
      }
    }
    set full [expr {wide([$master getWidth]) * [$master getHeight]}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $area $layer]} {
        fault "$layer is not obstructed"
      } elseif {[dict get $area $layer] >= $full} {
        fault "$layer is obstructed over the whole bounding box, which is no L"
      }
    }
    if {![dict exists $area M8]} {
      fault "the M8 straps are not obstructed"
    }
    foreach layer [dict keys $area] {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
        fault "$layer is obstructed"
      }
    }
    if {[dict exists $area M1]} {
      puts [format "btb.lef: %d signal pins, supplies on M9, L over %.1f%% of the bounding box" \
        [llength $signals] [expr {100.0 * [dict get $area M1] / $full}]]
    }

    # TIMING VIEWS
    # Each corner's cell must have the abstract's pins and the same arcs.
    set arcs {}
    define_corners ss tt ff
    foreach corner {ss tt ff} {
      read_liberty -corner $corner $views/btb_$corner.lib
      set cell [get_lib_cells -quiet btb_$corner/btb]
      if {[llength $cell] == 0} {
        fault "btb_$corner.lib holds no cell btb"
        continue
      }
      set ports {}
      foreach port [get_lib_pins -quiet btb_$corner/btb/*] {
        set name [get_name $port]
        if {$name ni {VDD VSS}} {
          lappend ports $name
        }
      }
      foreach name $signals {
        if {$name ni $ports} {
          fault "btb_$corner.lib lacks pin $name"
        }
      }
      foreach name $ports {
        if {$name ni $signals && [llength [lsearch -all -glob $signals "$name\\\[*"]] == 0} {
          fault "btb_$corner.lib has pin $name, which the abstract lacks"
        }
      }
      set counts {}
      set sets {}
      foreach set [$cell timing_arc_sets] {
        dict incr counts [$set role]
        set ends {}
        foreach port [list [$set from] [$set to]] {
          lappend ends [expr {$port eq "NULL" ? "-" : [$port name]}]
        }
        lappend sets [list {*}$ends [$set role]]
      }
      dict set arcs $corner [lsort -unique $sets]
      puts "btb_$corner.lib: arcs $counts"
      if {![dict exists $counts setup] || ![dict exists $counts hold] || ![dict exists $counts {Reg Clk to Q}]} {
        fault "btb_$corner.lib lacks setup, hold or clock-to-output arcs"
      }
    }
    foreach corner {tt ff} {
      if {[dict exists $arcs ss] && [dict exists $arcs $corner] && [dict get $arcs $corner] ne [dict get $arcs ss]} {
        fault "btb_$corner.lib and btb_ss.lib have different arcs"
      }
    }

    # PIN ACCESS
    # The block is placed alone in a larger die, at a multiple of every track
    # pitch so that its pins stay on the top's tracks. Each signal pin gets a
    # net of its own, and the detailed router must find an access point on
    # every one.
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set margin 17.28
    set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
    set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]] btb_top]
    $block setDieArea [odb::new_Rect 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    source $platform/openRoad/make_tracks.tcl
    set inst [odb::dbInst_create $block $master u_btb]
    $inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      $iterm connect [odb::dbNet_create $block [[$iterm getMTerm] getName]]
    }
    pin_access
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set points 0
      foreach mpin [$mterm getMPins] {
        foreach access [$mpin getPinAccess] {
          incr points [llength $access]
        }
      }
      if {$points == 0} {
        fault "pin [$mterm getName] has no access point"
      }
    }
    if {![llength $faults]} {
      puts "btb.lef: every signal pin has an access point"
    }
  }

  physical {
    # PHYSICAL NETLIST
    # It is linked by LEF alone. The SRAMs' Liberty has no supply pins, so
    # linking through it would drop their supply connections, and without
    # Liberty every master would be reported for lacking one.
    suppress_message ORD 2011
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_256x34.lef
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $views/btb_physical.v
    link_design btb
    set block [ord::get_db_block]
    set physical 0
    set unsupplied 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr unsupplied
        }
      }
    }
    set count [llength [$block getInsts]]
    puts "btb_physical.v: $count cells, $physical physical only"
    if {$physical == 0} {
      fault "btb_physical.v holds no fill, decap or tap cells"
    }
    if {$unsupplied} {
      fault "$unsupplied supply pins in btb_physical.v are left open"
    }
  }

  timing {
    # NETLIST, PARASITICS AND CONSTRAINTS OF ONE CORNER AND MODE
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    set scene "$mode [string toupper $corner]"
    set tolerance 2.0 ;# ps, read-back against sign-off

    # SIGN-OFF FIGURES
    # They must come from a sign-off run of the layout that the views were
    # written from, so the report has to list that DEF among its inputs.
    set report $::env(HANDOFF_REPORT)
    if {![file readable $report]} {
      fault "no sign-off report $report"
      exit 1
    }
    package require json
    set file [open $report]
    set text [read $file]
    close $file
    if {[catch { json::json2dict $text } signoff]} {
      fault "$report is no JSON report: $signoff"
      exit 1
    }
    set digest [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]
    if {![dict exists $signoff inputs] || $digest ni [dict values [dict get $signoff inputs]]} {
      fault "$report is not a sign-off of $::env(HANDOFF_DEF)"
      exit 1
    }
    set expected {}
    foreach check {setup hold} {
      set figure ${check}_slack_${mode}_[string toupper $corner]_ns
      if {![dict exists $signoff figures $figure] || ![string is double -strict [dict get $signoff figures $figure]]} {
        fault "$report has no figure $figure"
        exit 1
      }
      dict set expected $check [expr {1000.0 * [dict get $signoff figures $figure]}]
    }

    # The kit's SIMPLE libraries put timing groups on a few output pins, which
    # the timer reports at every read, so that warning alone is silenced.
    suppress_msg 1212
    read_corner [string toupper $corner]
    read_verilog $views/btb.v
    link_design btb
    set count 0
    foreach inst [get_cells *] {
      incr count
      if {[get_property $inst liberty_cell] eq ""} {
        fault "[get_full_name $inst] has no timing view"
      }
    }
    puts "btb.v: $count cells"

    # Drivers that are left without parasitics must have no load. Input
    # ports that nothing reads have no wire, so they count among them, and a
    # port's net is found by the port's name, as Verilog names it. The timer
    # gives an unconnected pin the net NULL.
    read_spef $views/btb_$corner.spef
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set open 0
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match {Found *} $name]} continue
      if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "NULL"} {
          set net {}
        }
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
          fault "btb.v has no net of port $name"
          continue
        }
      } else {
        fault "btb_$corner.spef: no pin or port $name in btb.v"
        continue
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fault "btb_$corner.spef leaves $name without parasitics"
      } else {
        incr open
      }
    }
    puts "btb_$corner.spef: $open unloaded drivers without parasitics"

    set constraints btb_${mode}_$corner.sdc
    read_sdc $views/$constraints
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {apb_clk core_clk}} {
      fault "$constraints defines the clocks {$clocks}, not apb_clk and core_clk"
    }

    # AGREEMENT WITH SIGN-OFF
    set line "$constraints at $corner:"
    foreach check {setup hold} side {max min} {
      set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
      set reference [dict get $expected $check]
      if {abs($slack) > 1e6} {
        fault "$constraints at $corner times no $check path"
        continue
      }
      append line [format " %s %+.1f ps (sign-off %+.1f ps)," $check $slack $reference]
      if {abs($slack - $reference) > $tolerance} {
        fault [format "%s slack of %s is %+.1f ps, sign-off's %+.1f ps, %.1f ps apart" \
          $check $scene $slack $reference [expr {abs($slack - $reference)}]]
      }
    }
    puts [string trimright $line ,]
  }

  default {
    error "check_handoff.tcl: unknown part $part"
  }
}

if {[llength $faults]} {
  puts "HANDOFF $part: [llength $faults] faults"
  exit 1
}
puts "HANDOFF $part: PASS"
