# Insertion delay of core_clk at every register and macro clock pin of a
# routed layout at SS, split into buffer, clock gate and wire delay and
# read by depth from the root. Arrivals are read at each pin of a clock
# path, following the edge through inverting cells.
set platform $::env(PLATFORM_DIR)
set label $::env(LABEL)

# VIEWS
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro {fakeram7_256x34 fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design btb
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# Hops of a clock path from the root, each a cell with its master, its
# delay and the wire delay after it. The port's arrival is the tree's start.
proc clock_hops {sink} {
  set edge rise
  set pin $sink
  set hops {}
  set first_wire 0
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
      set first_wire [arrival $pin $edge]
      break
    }
    if {[llength $drivers] != 1} {
      error "the net on [get_full_name $pin] has no single driver"
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set master [regsub {_ASAP7.*} [get_property $cell ref_name] {}]
    set input [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $input] == 0} {
      set input [get_pins -quiet [get_full_name $cell]/A]
    }
    if {[llength $input] == 0} {
      error "no clock input on [get_full_name $cell] ($master)"
    }
    set input_edge $edge
    if {[regexp {^INV} $master]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set wire [expr {[arrival $pin $edge] - [arrival $driver $edge]}]
    set delay [expr {[arrival $driver $edge] - [arrival $input $input_edge]}]
    set hops [linsert $hops 0 [list [get_full_name $cell] $master $delay $wire]]
    set pin $input
    set edge $input_edge
  }
  return [list [arrival $sink rise] $first_wire $hops]
}

# REGISTERS
set registers 0
set gated 0
set sums [dict create total 0 buffers 0 gates 0 wires 0 other 0 levels 0]
set by_levels [dict create]
set at_depth [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  set sink [get_pins [get_full_name $cell]/CLK]
  set clocks [get_property $sink clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
  lassign [clock_hops $sink] total first_wire hops
  set parts [dict create buffers 0 gates 0 wires $first_wire other 0 levels 0]
  set depth 0
  foreach hop $hops {
    lassign $hop name master delay wire
    dict set parts wires [expr {[dict get $parts wires] + $wire}]
    if {[regexp {^ICG} $master]} {
      dict set parts gates [expr {[dict get $parts gates] + $delay}]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      dict set parts buffers [expr {[dict get $parts buffers] + $delay}]
      dict incr parts levels
    } else {
      dict set parts other [expr {[dict get $parts other] + $delay}]
    }
    dict lappend at_depth $depth $hop
    incr depth
  }
  incr registers
  if {[dict get $parts gates] > 0} {
    incr gated
  }
  dict set sums total [expr {[dict get $sums total] + $total}]
  foreach key {buffers gates wires other levels} {
    dict set sums $key [expr {[dict get $sums $key] + [dict get $parts $key]}]
  }
  dict incr by_levels [dict get $parts levels]
}
if {$registers == 0} {
  error "no register on core_clk was found"
}

proc mean {key} {
  upvar sums sums registers registers
  expr {double([dict get $sums $key]) / $registers}
}
puts [format "%s: %d registers on core_clk, %d behind a clock gate" $label $registers $gated]
puts [format "%s: mean insertion %.1f ps = buffers %.1f + clock gates %.1f + wires %.1f + other cells %.1f" $label \
  [mean total] [mean buffers] [mean gates] [mean wires] [mean other]]
puts [format "%s: mean buffer levels %.2f, %.1f ps a level" $label [mean levels] \
  [expr {[mean buffers] / max([mean levels], 1e-9)}]]
foreach levels [lsort -integer [dict keys $by_levels]] {
  puts [format "%s: %2d buffer levels: %5d registers" $label $levels [dict get $by_levels $levels]]
}

# BY DEPTH
# Each depth from the root: the registers whose path has it, the cells
# there, the commonest master, and the mean cell delay and wire after it
foreach depth [lsort -integer [dict keys $at_depth]] {
  set hops [dict get $at_depth $depth]
  set masters [dict create]
  set cells [dict create]
  set cell_sum 0
  set wire_sum 0
  foreach hop $hops {
    lassign $hop name master delay wire
    dict incr masters $master
    dict set cells $name 1
    set cell_sum [expr {$cell_sum + $delay}]
    set wire_sum [expr {$wire_sum + $wire}]
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
  puts [format "%s: depth %2d: %5d registers, %4d cells, mostly %-8s cell %5.1f ps, wire after it %5.1f ps" \
    $label $depth [llength $hops] [dict size $cells] $common [expr {$cell_sum / [llength $hops]}] \
    [expr {$wire_sum / [llength $hops]}]]
}

# MACRO CLOCK PINS
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^fake} [get_property $cell ref_name]]} continue
  foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
    if {[llength [get_property $pin clocks]] == 0} continue
    lassign [clock_hops $pin] total first_wire hops
    set chain [lmap hop $hops {lindex $hop 1}]
    puts [format "%s: macro pin %-28s %6.1f ps, %2d cells: %s" $label [get_full_name $pin] $total [llength $hops] \
      [join $chain " "]]
  }
}
