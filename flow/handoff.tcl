source [file join [file dirname [info script]] geometry.tcl]
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The SRAMs have a typical view only, which stands in at every corner.
proc read_corner {tag} {
  global platform
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# LAYOUT
# The DEF is what sign-off reads, and the parasitics and the constraints of
# each mode are taken from it.
proc read_layout {} {
  global platform
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
               fakeram7_256x34.lef fakeregfile_32x46.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
  }
  read_def $::env(HANDOFF_DEF)
}

# CONSTRAINTS
# Both modes and the flow read the same file. The budgets follow the built
# tree, and a revision with ECO 1 in leaves the provision bound out.
proc read_constraints {file mode} {
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  if {$::env(HANDOFF_ECO1_IN)} {
    set ::eco1_in 1
  }
  set ::speed_grade $::env(HANDOFF_GRADE)
  set ::clock_tree_built 1
  read_sdc $file
}

# OUTLINE
# Rectangles that tile a rectilinear polygon, one row of them for each band
# between the corners' y values.
proc slabs {points} {
  set count [llength $points]
  set edges {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set boxes {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set xs {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $bottom && $high >= $top} {
        lappend xs $x
      }
    }
    foreach {left right} [lsort -integer $xs] {
      lappend boxes [list $left $bottom $right $top]
    }
  }
  return $boxes
}

# Rectangles that tile what the tiling boxes cover and the holes leave free,
# in bands between all y values, with equal neighbours in x joined again.
proc subtract {boxes holes} {
  set ys {}
  foreach box [concat $boxes $holes] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set bands {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set free {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top} {
        lappend free [list $x0 $x1]
      }
    }
    foreach hole $holes {
      lassign $hole h0 y0 h1 y1
      if {$y0 > $bottom || $y1 < $top} continue
      set left {}
      foreach span $free {
        lassign $span x0 x1
        if {$h1 <= $x0 || $h0 >= $x1} {
          lappend left $span
          continue
        }
        if {$h0 > $x0} {
          lappend left [list $x0 $h0]
        }
        if {$h1 < $x1} {
          lappend left [list $h1 $x1]
        }
      }
      set free $left
    }
    foreach span $free {
      lappend bands [list {*}$span $bottom $top]
    }
  }
  set joined {}
  foreach band [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $bands]]] {
    lassign $band x0 x1 y0 y1
    lassign [lindex $joined end] last_x0 last_y0 last_x1 last_y1
    if {[llength $joined] && $last_x0 == $x0 && $last_x1 == $x1 && $last_y1 == $y0} {
      lset joined end 3 $y1
    } else {
      lappend joined [list $x0 $y0 $x1 $y1]
    }
  }
  return $joined
}

proc microns_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $box { format %.3f [expr {$value / double($dbu)}] }
}

proc report_slack {} {
  puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

switch $view {
  parasitics {
    # PARASITICS
    # OpenROAD extracts them, because the router's own extraction gave B0's
    # nets 9% more capacitance in all and took 12 ps off the setup slack at
    # SS. The technology LEF gives the cuts no resistance, so the kit's RC
    # settings are sourced for their via values.
    suppress_message STA 1212
    read_corner SS
    read_layout
    source $platform/setRC.tcl
    foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
      if {[[[ord::get_db_tech] findLayer $cut] getResistance] <= 0} {
        error "handoff.tcl: $cut has no resistance"
      }
    }

    # The kit has one set of rules, so every corner gets the same RC.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/btb_ss.spef
    file copy -force $out/btb_ss.spef $out/btb_tt.spef
    file copy -force $out/btb_ss.spef $out/btb_ff.spef
  }

  ss - tt - ff {
    # TIMING VIEW OF ONE CORNER
    # Only this corner is loaded, because with several the timing model takes
    # the slow clock-to-output at every corner. The constraints are those of
    # the flow without the port driving cell, which the model would otherwise
    # count into every arc.
    read_corner [string toupper $view]
    read_db $::env(HANDOFF_ODB)
    read_constraints $::env(HANDOFF_SDC) flow
    read_spef $out/btb_$view.spef
    report_parasitic_annotation
    report_slack

    write_timing_model -library_name btb_$view $out/btb_$view.lib
  }

  func_ss - func_tt - func_ff - shift_ss - shift_tt - shift_ff {
    # CONSTRAINTS OF ONE MODE AT ONE CORNER
    # Each port budget refers to the register nearest the mean clock arrival,
    # and that register differs from corner to corner, so each corner gets a
    # file of its own, written with only its libraries loaded. OpenROAD
    # writes them, because the router's timer found other registers nearest
    # the mean, which moved A0's hold at SS by 1.1 ps.
    suppress_message STA 1212
    lassign [split $view _] mode corner
    read_corner [string toupper $corner]
    read_layout
    read_spef $out/btb_$corner.spef
    read_constraints $::env(SDC_FILE) $mode
    report_slack

    # The driving cell is kept without its library, so that the file reads
    # whatever the libraries are named.
    write_sdc $out/btb_$view.sdc.raw
    set file [open $out/btb_$view.sdc.raw]
    set text [read $file]
    close $file
    regsub -all {(set_driving_cell) -library \S+} $text {\1} text
    set file [open $out/btb_$view.sdc w]
    puts -nonewline $file $text
    close $file
    file delete $out/btb_$view.sdc.raw
  }

  layout {
    # NETLISTS
    # Fill, decap and taps are physical only. The physical netlist keeps
    # them, with the supply connections.
    read_db $::env(HANDOFF_ODB)
    set block [ord::get_db_block]
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr physical [$master getName]
      }
    }
    dict for {name count} $physical {
      puts "physical only: $name $count"
    }
    write_verilog -remove_cells [dict keys $physical] $out/btb.v
    write_verilog -include_pwr_gnd $out/btb_physical.v

    # ABSTRACT
    # The abstract's own obstructions fill the die's bounding box, notch and
    # pins included, so they are written again: the L on M1 to M7, and the
    # grid's M8 straps below the M9 supply pins.
    write_abstract_lef -bloat_occupied_layers $out/btb.lef.raw

    # A pin under an obstruction has no access point for the detailed router.
    # The kit spaces wires from obstructions as from wide metal (72 nm), so
    # each signal pin is cleared by two pitches of its layer.
    set holes {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set clearance [expr {2 * [$layer getPitch]}]
          dict lappend holes [$layer getName] [list [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
    set outline [slabs [polygon_points [$block getDieAreaPolygon]]]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
      append obstructions "    LAYER $layer ;\n"
      foreach box [subtract $outline $layer_holes] {
        append obstructions "      RECT [microns_of $box] ;\n"
      }
    }
    append obstructions "    LAYER M8 ;\n"
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
          append obstructions "      RECT [microns_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ;\n"
        }
      }
    }
    append obstructions "  END\n"

    set file [open $out/btb.lef.raw]
    set text [read $file]
    close $file
    set last [string first "END btb\n" $text]
    set first [string first "  OBS\n" $text]
    if {$last < 0} {
      error "the abstract has no end of macro btb"
    }
    if {$first < 0} {
      set first $last
    }
    set file [open $out/btb.lef w]
    puts -nonewline $file [string range $text 0 [expr {$first - 1}]]$obstructions[string range $text $last end]
    close $file
    file delete $out/btb.lef.raw
  }

  default {
    error "handoff.tcl: unknown view $view"
  }
}
