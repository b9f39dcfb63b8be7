# SPARE CELLS
# Groups of spare cells go in after global placement, where the logic they
# serve now lies, and ahead of the scan stitch, which takes the spare flops
# into the chains by place like any other flop.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELL PLACES
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUPS NEAR THE BUSY LOGIC
# The APB block, the update engine and the select and lookup logic each get
# a group at the centre of their cells in every tile where they hold enough
# cells to be worth one.
set tile [microns $::env(SPARE_TILE)]
set groups {}
foreach {prefix label} $::env(SPARE_DENSE) {
  set tiles [dict create]
  foreach cell $cells {
    lassign $cell name x y
    if {![string match $prefix.* $name]} continue
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $y]
  }
  set index 0
  foreach key [lsort [dict keys $tiles]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $::env(SPARE_DENSE_CELLS)} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend groups [list $label$index logic [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    incr index
  }
}

# APB REGISTER GROUP
# Enough apb_clk flops and buffers beside the APB block for a new register
# with its synchronizer source and hold repair.
set sum_x 0
set sum_y 0
set count 0
foreach cell $cells {
  lassign $cell name x y
  if {![string match u_apb.* $name]} continue
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  error "no cell of u_apb was found"
}
lappend groups [list apb apb [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# COVER
# Further groups go where a cell is still more than SPARE_REACH from every
# group, at the centre of the uncovered cells near it, until none is left.
set reach [microns $::env(SPARE_REACH)]
set nearest {}
foreach cell $cells {
  lappend nearest 1e12
}
proc cover {group_x group_y} {
  upvar cells cells nearest nearest
  set index 0
  foreach cell $cells {
    set distance [expr {hypot([lindex $cell 1] - $group_x, [lindex $cell 2] - $group_y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}
foreach group $groups {
  cover [lindex $group 2] [lindex $group 3]
}
set index 0
while 1 {
  set far -1
  set position 0
  foreach distance $nearest {
    if {$distance > $reach} {
      set far $position
      break
    }
    incr position
  }
  if {$far < 0} break
  lassign [lindex $cells $far] name far_x far_y
  set sum_x 0
  set sum_y 0
  set count 0
  set position 0
  foreach cell $cells {
    if {[lindex $nearest $position] > $reach && hypot([lindex $cell 1] - $far_x, [lindex $cell 2] - $far_y) <= $reach} {
      incr sum_x [lindex $cell 1]
      incr sum_y [lindex $cell 2]
      incr count
    }
    incr position
  }
  set group_x [expr {$sum_x / $count}]
  set group_y [expr {$sum_y / $count}]
  if {hypot($group_x - $far_x, $group_y - $far_y) > $reach / 2} {
    set group_x $far_x
    set group_y $far_y
  }
  lappend groups [list g[format %02d $index] logic $group_x $group_y]
  cover $group_x $group_y
  incr index
}

# CELL MIX
# Each input is held by the group's low tie cell. Flop D pins are tied too,
# and the scan stitch below gives them SI and QN.
set mix(logic) {flop flop inv inv buf nand2 nor2 aoi22 oai22 xor2 xnor2 ao22}
set mix(apb) {flop flop flop flop buf buf buf buf inv inv nand2 nand2 nor2 nor2 aoi22 oai22 xor2 xnor2 ao22 ao22}
array set masters {
  flop SDFHx1 inv INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1 tielo TIELOx1 tiehi TIEHIx1
}

# Root nets of the two clocks, ungated, and the scan enable as the flops have it
set clock_net(logic) [[$block findBTerm clk] getNet]
set clock_net(apb) [[$block findBTerm pclk] getNet]
set enable_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$enable_net eq "NULL"} {
  error "no scan flop gives the scan enable net"
}

# ZONE FENCE
# A group that falls inside the region table's zone joins its fence, which
# other cells may not enter.
set zone_group [lindex [[$block findRegion region_table] getGroups] 0]

# PLACEMENT
# Cells of a group go side by side in two rows from the group's centre, and
# detailed placement legalizes them with the rest.
set row_height [microns 0.27]
set spare_area 0.0
set spare_count 0
foreach group $groups {
  lassign $group name kind centre_x centre_y
  set cells_in_group [concat tielo tiehi $mix($kind)]
  set x [list $centre_x $centre_x]
  set row 0
  set role_count [dict create]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  foreach role $cells_in_group {
    set number [expr {[dict exists $role_count $role] ? [dict get $role_count $role] : 0}]
    dict set role_count $role [expr {$number + 1}]
    set master [$db findMaster $masters($role)_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master spare_${name}_${role}_$number]
    set place_x [lindex $x $row]
    set place_y [expr {$centre_y + ($row - 1) * $row_height}]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lset x $row [expr {$place_x + [$master getWidth]}]
    set row [expr {1 - $row}]
    if {[in_zone $place_x $place_y]} {
      $zone_group addInst $inst
    }
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count

    switch $role {
      tielo {
        [$inst findITerm L] connect $tie_net
      }
      tiehi {}
      flop {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net($kind)
        [$inst findITerm SE] connect $enable_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect
utl::report [format "Spare cells: %d groups, %d cells, %.1f um2" [llength $groups] $spare_count $spare_area]
foreach group $groups {
  lassign $group name kind centre_x centre_y
  utl::report [format "Spare group %s (%s) at %.1f %.1f" $name $kind [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}]]
}

source [file join [file dirname [info script]] scan_stitch.tcl]
