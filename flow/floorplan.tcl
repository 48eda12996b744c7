set flow_dir [file dirname [info script]]
set input_db ""
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 2.72
set site_width 0.46
set revision $::env(REVISION)

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# macros by place in the data flow
# Rows count from the north. Banks 0 to 5 fill rows 0 and 1 (two west, one east), and row 2 holds the
# three LUTs in the west and bank 6 in the east.
set macro_rows {{} {} {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^sky130_sram_2kbyte} $master] && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    if {$bank == 6} {
      set row 2
      set group east
    } else {
      set row [expr {$bank / 3}]
      set group [expr {$bank % 3 < 2 ? "west" : "east"}]
    }
    set order $bank
  } elseif {[regexp {^sky130_sram_1kbyte} $master] && [regexp {g_color\\?\[(\d+)\\?\]} $name -> color]} {
    set row 2
    set group west
    set order $color
  } else {
    continue
  }
  lset macro_rows $row [lsort -integer -index 2 [concat [lindex $macro_rows $row] [list [list $inst $group $order]]]]
}
set macro_count 0
foreach row $macro_rows {
  incr macro_count [llength $row]
}
if {$macro_count != 10} {
  error "expected 10 SRAM macros, found $macro_count"
}

# pin map from the LEF
# For each master and side (in R0) the pins are merged into stretches, with 10 um of margin at each end,
# and stretches less than PIN_SIDE_SPACE apart are joined.
proc pin_map {master} {
  global dbu
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set map [dict create N {} S {} W {} E {}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < 1.0} {
      dict lappend map W [list $y0 $y1 [$mterm getName]]
    } elseif {$x1 > $width - 1.0} {
      dict lappend map E [list $y0 $y1 [$mterm getName]]
    } elseif {$y0 < 1.0} {
      dict lappend map S [list $x0 $x1 [$mterm getName]]
    } else {
      dict lappend map N [list $x0 $x1 [$mterm getName]]
    }
  }
  return $map
}

proc pin_stretches {pins length} {
  global pin_space
  set stretches {}
  foreach pin [lsort -real -index 0 $pins] {
    set low [expr {max(0.0, [lindex $pin 0] - 10.0)}]
    set high [expr {min($length, [lindex $pin 1] + 10.0)}]
    if {[llength $stretches] && $low - [lindex $stretches end 1] < $pin_space} {
      lset stretches end 1 [expr {max($high, [lindex $stretches end 1])}]
    } else {
      lappend stretches [list $low $high]
    }
  }
  return $stretches
}

proc pinless_stretches {pins length} {
  set free {}
  set position 0.0
  foreach stretch [pin_stretches $pins $length] {
    if {[lindex $stretch 0] > $position} {
      lappend free [list $position [lindex $stretch 0]]
    }
    set position [lindex $stretch 1]
  }
  if {$position < $length} {
    lappend free [list $position $length]
  }
  return $free
}

# sides after MX, which swaps north and south and mirrors the side pins
proc oriented_map {map orient height} {
  if {$orient eq "R0"} {
    return $map
  }
  set mirrored [dict create N [dict get $map S] S [dict get $map N] W {} E {}]
  foreach side {W E} {
    foreach pin [dict get $map $side] {
      dict lappend mirrored $side [list [expr {$height - [lindex $pin 1]}] [expr {$height - [lindex $pin 0]}] [lindex $pin 2]]
    }
  }
  return $mirrored
}

proc side_of_pin {map name} {
  dict for {side pins} $map {
    foreach pin $pins {
      if {[lindex $pin 2] eq $name} {
        return $side
      }
    }
  }
  return ""
}

# orientation: the read data (dout1) faces the channel shared with the neighbouring row's read data
set read_side {S N N}
set pin_space $::env(PIN_SIDE_SPACE)
set halo $::env(MACRO_HALO)
array set macro_orient {}
array set macro_sides {}
array set macro_size {}
set macro_area 0.0
for {set row 0} {$row < 3} {incr row} {
  foreach entry [lindex $macro_rows $row] {
    set inst [lindex $entry 0]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set map [pin_map $master]
    set orient [expr {[side_of_pin $map "dout1\[0\]"] eq [lindex $read_side $row] ? "R0" : "MX"}]
    set map [oriented_map $map $orient $height]
    if {[side_of_pin $map "dout1\[0\]"] ne [lindex $read_side $row]} {
      error "no orientation of [$inst getName] turns dout1 to [lindex $read_side $row]"
    }
    set macro_orient($inst) $orient
    set macro_sides($inst) $map
    set macro_size($inst) [list $width $height]
    set macro_area [expr {$macro_area + $width * $height}]
  }
}

# Rows stay three sites clear of a macro's sides and one row clear of its top and bottom, because the
# straps stop short of the macro and a rail along its edge would get no via.
set clear_x [expr {3 * $site_width}]
set clear_y $row_height

proc side_space {inst side} {
  global macro_sides pin_space halo
  return [expr {[llength [dict get $macro_sides($inst) $side]] ? $pin_space : $halo}]
}

# west block and east block widths
# Every side with pins faces PIN_SIDE_SPACE of rows, and two facing sides share it.
set west_width 0.0
set east_width 0.0
array set row_gaps {}
for {set row 0} {$row < 3} {incr row} {
  set gaps {}
  set previous ""
  set used 0.0
  foreach entry [lindex $macro_rows $row] {
    lassign $entry inst group
    lassign $macro_size($inst) width height
    if {$group eq "west"} {
      set gap [expr {[side_space $inst W] + $clear_x}]
      if {$previous ne ""} {
        set gap [expr {max([side_space $inst W], [side_space $previous E]) + 2 * $clear_x}]
      }
      lappend gaps $gap
      set used [expr {$used + $gap + $width}]
      set previous $inst
    } else {
      set east_width [expr {max($east_width, $width + [side_space $inst E] + $clear_x)}]
    }
  }
  set row_gaps($row) $gaps
  set west_width [expr {max($west_width, $used + $clear_x)}]
}
set west_width [snap_up $west_width $site_width]
set east_width [snap_up $east_width $site_width]

set row_heights {}
foreach row $macro_rows {
  set tallest 0.0
  foreach entry $row {
    set tallest [expr {max($tallest, [lindex $macro_size([lindex $entry 0]) 1])}]
  }
  lappend row_heights [snap_up $tallest $row_height]
}
set macro_rows_height [expr {[::tcl::mathop::+ {*}$row_heights]}]

# macro places in core coordinates, west macros spread evenly over the west block
proc macro_plan {core_width bottoms} {
  global macro_rows macro_size row_gaps west_width site_width clear_x
  set plan {}
  for {set row 0} {$row < 3} {incr row} {
    set gaps $row_gaps($row)
    set used [expr {[::tcl::mathop::+ {*}$gaps] + $clear_x}]
    foreach entry [lsearch -all -inline -index 1 [lindex $macro_rows $row] west] {
      set used [expr {$used + [lindex $macro_size([lindex $entry 0]) 0]}]
    }
    set extra [expr {($west_width - $used) / [llength $gaps]}]
    set x 0.0
    set index 0
    foreach entry [lindex $macro_rows $row] {
      lassign $entry inst group
      lassign $macro_size($inst) width height
      if {$group eq "west"} {
        set x [expr {$x + [lindex $gaps $index] + $extra}]
        set left [snap $x $site_width]
        set x [expr {$x + $width}]
        incr index
      } else {
        set left [snap [expr {$core_width - [side_space $inst E] - $clear_x - $width}] $site_width]
      }
      dict set plan $inst [list $left [lindex $bottoms $row] [expr {$left + $width}] [expr {[lindex $bottoms $row] + $height}]]
    }
  }
  return $plan
}

proc side_box {box side low high depth} {
  lassign $box x0 y0 x1 y1
  switch $side {
    N {return [list [expr {$x0 + $low}] $y1 [expr {$x0 + $high}] [expr {$y1 + $depth}]]}
    S {return [list [expr {$x0 + $low}] [expr {$y0 - $depth}] [expr {$x0 + $high}] $y0]}
    W {return [list [expr {$x0 - $depth}] [expr {$y0 + $low}] $x0 [expr {$y0 + $high}]]}
    E {return [list $x1 [expr {$y0 + $low}] [expr {$x1 + $depth}] [expr {$y0 + $high}]]}
  }
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# halos on the pinless stretches
# A stretch whose halo would cut into the rows in front of another macro's pins gets none.
proc halo_plan {plan} {
  global macro_sides pin_space halo clear_x clear_y
  set fronts {}
  dict for {inst box} $plan {
    dict for {side pins} $macro_sides($inst) {
      set length [expr {$side in {N S} ? [lindex $box 2] - [lindex $box 0] : [lindex $box 3] - [lindex $box 1]}]
      set depth [expr {$pin_space + ($side in {N S} ? $clear_y : $clear_x)}]
      foreach stretch [pin_stretches $pins $length] {
        lappend fronts [list $inst [side_box $box $side {*}$stretch $depth]]
      }
    }
  }
  set halos {}
  dict for {inst box} $plan {
    dict for {side pins} $macro_sides($inst) {
      set length [expr {$side in {N S} ? [lindex $box 2] - [lindex $box 0] : [lindex $box 3] - [lindex $box 1]}]
      foreach stretch [pinless_stretches $pins $length] {
        set halo_box [side_box $box $side {*}$stretch $halo]
        set blocked 0
        foreach front $fronts {
          if {[lindex $front 0] ne $inst && [boxes_overlap $halo_box [lindex $front 1]]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          lappend halos [list $inst $halo_box]
        }
      }
    }
  }
  return $halos
}

proc halo_area {halos} {
  set area 0.0
  foreach item $halos {
    lassign [lindex $item 1] x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

# row positions from the south, snapped to rows; channel N takes the rounding
proc row_bottoms {heights} {
  global row_heights row_height
  set row2 [snap [lindex $heights 3] $row_height]
  set row1 [snap [expr {$row2 + [lindex $row_heights 2] + [lindex $heights 2]}] $row_height]
  set row0 [snap [expr {$row1 + [lindex $row_heights 1] + [lindex $heights 1]}] $row_height]
  return [list $row0 $row1 $row2]
}

# channel net counts
# Channels are N, A, B, S from the north. A channel counts the nets on the macro sides that face it,
# and channel B also the pixel ports.
set channel_names {N A B S}
set channel_nets {}
foreach channel {0 1 2 3} {
  set nets {}
  foreach row {0 1 2} {
    set side [expr {$row == $channel ? "N" : ($row == $channel - 1 ? "S" : "")}]
    if {$side eq ""} {
      continue
    }
    foreach entry [lindex $macro_rows $row] {
      set inst [lindex $entry 0]
      foreach pin [dict get $macro_sides($inst) $side] {
        set net [[$inst findITerm [lindex $pin 2]] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  if {$channel == 2} {
    foreach bterm [$block getBTerms] {
      if {[regexp {^pixel_} [$bterm getName]]} {
        dict set nets [[$bterm getNet] getName] 1
      }
    }
  }
  lappend channel_nets [dict size $nets]
}
set all_nets [::tcl::mathop::+ {*}$channel_nets]
set upper_nets [::tcl::mathop::+ {*}[lrange $channel_nets 0 2]]

# core size
# The free area (core less macros and halos) holds the scan netlist at CORE_UTILIZATION. The height
# follows from the aspect ratio unless the channels of revision B need more. Revision B gets
# CHANNEL_MIN_HEIGHT in each channel plus a share of the rest by net count, and revision A adds the
# strip to N, A and B by the same shares, so channel S is the same in both.
set cell_area [scan_netlist_area]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set channel_min [expr {$::env(CHANNEL_MIN_HEIGHT) + 2 * $clear_y}]

# first estimate with a halo on every pinless stretch, then the halos of the plan
set halo_area 0.0
foreach row {0 1 2} {
  foreach entry [lindex $macro_rows $row] {
    set inst [lindex $entry 0]
    lassign $macro_size($inst) width height
    foreach side {N S W E} {
      set length [expr {$side in {N S} ? $width : $height}]
      foreach stretch [pinless_stretches [dict get $macro_sides($inst) $side] $length] {
        set halo_area [expr {$halo_area + ([lindex $stretch 1] - [lindex $stretch 0]) * $halo}]
      }
    }
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  if {$::env(CORE_SIZE) ne ""} {
    # the frozen outline
    lassign $::env(CORE_SIZE) core_width core_height
    set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]
    set strip [snap [expr {$::env(REVB_STRIP_SHARE) * $free_area / $core_width}] $row_height]
    if {$core_height < $macro_rows_height + 4 * $channel_min + $strip} {
      error "the frozen core of $core_height um is too low for the macro rows and channels"
    }
  } else {
    set core_area [expr {$macro_area + $halo_area + $cell_area / $utilization}]
    set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
    for {set step 0} {$step < 20} {incr step} {
      set core_width [expr {$core_area / $core_height}]
      set free_area [expr {$core_width * $core_height - $macro_area - $halo_area}]
      set strip [snap [expr {$::env(REVB_STRIP_SHARE) * $free_area / $core_width}] $row_height]
      set needed [expr {$macro_rows_height + 4 * $channel_min + $strip}]
      if {$core_height >= $needed} {
        break
      }
      set core_height $needed
    }
    set core_height [snap_up $core_height $row_height]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
  }

  set spare_b [expr {$core_height - $strip - $macro_rows_height - 4 * $channel_min}]
  set heights_b {}
  set heights_a {}
  foreach channel {0 1 2 3} {
    set nets [lindex $channel_nets $channel]
    set height_b [expr {$channel_min + $spare_b * $nets / double($all_nets)}]
    lappend heights_b $height_b
    lappend heights_a [expr {$height_b + ($channel < 3 ? $strip * $nets / double($upper_nets) : 0.0)}]
  }
  set bottoms_a [row_bottoms $heights_a]
  set bottoms_b [row_bottoms $heights_b]
  set plan_a [macro_plan $core_width $bottoms_a]
  set halos_a [halo_plan $plan_a]
  set halo_area [halo_area $halos_a]
}
set column_width [expr {$core_width - $west_width - $east_width}]
if {$column_width < $::env(COLUMN_MIN_WIDTH)} {
  error "logic column of $column_width um is under $::env(COLUMN_MIN_WIDTH) um"
}
set core_height_b [expr {$core_height - $strip}]
set free_area_a [expr {$core_width * $core_height - $macro_area - [halo_area $halos_a]}]
set channel_b_bottom [expr {[lindex $bottoms_a 2] + [lindex $row_heights 2]}]
if {$revision eq "B"} {
  set height $core_height_b
  set plan [macro_plan $core_width $bottoms_b]
  set halos [halo_plan $plan]
} else {
  set height $core_height
  set plan $plan_a
  set halos $halos_a
}
set halo_area [halo_area $halos]

# die and core
# Revision B gives up REVB_STRIP_SHARE of revision A's free area as die area. Whole rows of the core
# make up most of that, and the north margin gives the rest, rounded up to the 0.005 um grid.
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_cut_b [snap_up [expr {$::env(REVB_STRIP_SHARE) * $free_area_a / $die_width}] 0.005]
set margin_north_b [snap [expr {$margin_y - ($die_cut_b - $strip)}] 0.005]
if {$margin_north_b < $::env(REVB_NORTH_MARGIN_MIN)} {
  error "revision B keeps a north margin of $margin_north_b um, under $::env(REVB_NORTH_MARGIN_MIN) um"
}
set margin_north [expr {$revision eq "B" ? $margin_north_b : $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width [expr {$height + $margin_y + $margin_north}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros and halos
dict for {inst box} $plan {
  place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + [lindex $box 0]}] \
    [expr {$margin_y + [lindex $box 1]}]] -orientation $macro_orient($inst) -exact
  $inst setPlacementStatus FIRM
}
set halo_boxes {}
foreach item $halos {
  lassign [lindex $item 1] x0 y0 x1 y1
  set box [list [expr {$margin_x + $x0}] [expr {$margin_y + $y0}] [expr {$margin_x + $x1}] [expr {$margin_y + $y1}]]
  create_blockage -region $box -inst [[lindex $item 0] getName]
  lappend halo_boxes $box
}

# rows under the halos are cut away, so that taps land only where cells can
proc cut_rows_under {box} {
  global block dbu
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set pieces {}
    set left_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      lappend pieces [list $origin_x $left_sites]
    }
    set right_start [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_start) / $site_width}]
    if {$right_sites > 0} {
      lappend pieces [list $right_start $right_sites]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece start count
      odb::dbRow_create $block "${name}_$index" $site $start $origin_y $orient $direction $count $spacing
      incr index
    }
  }
}
foreach box $halo_boxes {
  cut_rows_under $box
}

# pins
# West and east pins sit at the foot of channel B, which is the same in both revisions. North and
# south pins are centred on the logic column, and the north pins follow the edge in revision B.
set column_left [expr {$margin_x + $west_width}]
set column_right [expr {$margin_x + $core_width - $east_width}]
set column_middle [expr {($column_left + $column_right) / 2.0}]
set die_top [expr {$height + $margin_y + $margin_north}]
set die_right [expr {$core_width + 2 * $margin_x}]

proc pin_row {names side first pitch} {
  global die_top die_right
  set position $first
  foreach name $names {
    switch $side {
      west {place_pin -pin_name $name -layer met3 -location [list 0 $position] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer met3 -location [list $die_right $position] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer met2 -location [list $position $die_top] -force_to_die_boundary}
      south {place_pin -pin_name $name -layer met2 -location [list $position 0] -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat [bus pixel_in_rgb 30] pixel_in_valid pixel_in_sol pixel_in_sof]
set east_pins [concat [bus pixel_out_rgb 30] pixel_out_valid pixel_out_sol pixel_out_sof]
set north_pins [concat [bus map_data 32] map_valid map_ready map_underrun]
set south_pins [concat [bus scan_in 8] scan_en scan_mode rst_map_n clk_map clk_pix rst_pix_n [bus scan_out 8]]
set side_pitch [expr {2 * 0.68}]
set side_first [expr {$margin_y + $channel_b_bottom + 4.0}]
if {$side_first + [llength $west_pins] * $side_pitch > $margin_y + $core_height_b} {
  error "west and east pins reach the revision B strip"
}
pin_row $west_pins west $side_first $side_pitch
pin_row $east_pins east $side_first $side_pitch
foreach pins [list $north_pins $south_pins] side {north south} {
  set pitch [expr {min(8, floor(($column_width - 20.0) / [llength $pins] / 0.46)) * 0.46}]
  pin_row $pins $side [expr {$column_middle - ([llength $pins] - 1) * $pitch / 2.0}] $pitch
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $clear_x -halo_width_y $clear_y

# scan flops
set swapped [scan_replace_flops]
puts "scan: $swapped flops replaced by their scan twins"

source $flow_dir/pdn.tcl

# figures for the checks and the record
odb::dbDoubleProperty_create $block scan_cell_area $cell_area
odb::dbDoubleProperty_create $block halo_area $halo_area
odb::dbDoubleProperty_create $block strip_height $strip
odb::dbDoubleProperty_create $block column_left $column_left
odb::dbDoubleProperty_create $block column_right $column_right
odb::dbDoubleProperty_create $block row_clear_x $clear_x
odb::dbDoubleProperty_create $block row_clear_y $clear_y
set free [expr {$core_width * $height - $macro_area - $halo_area}]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report "revision $revision"
puts $report [format "die %.2f x %.2f um" $die_right $die_top]
puts $report [format "core %.2f x %.2f um" $core_width $height]
puts $report [format "macro area %.0f um2, halo area %.0f um2, free area %.0f um2" $macro_area $halo_area $free]
puts $report [format "scan netlist cell area %.0f um2, utilization %.2f %%" $cell_area [expr {100.0 * $cell_area / $free}]]
puts $report [format "west block %.2f um, logic column %.2f um (x %.2f to %.2f), east block %.2f um" \
  $west_width $column_width $column_left $column_right $east_width]
puts $report [format "revision B strip %.2f um, die cut %.3f um, north margin %.3f um" $strip $die_cut_b $margin_north_b]
puts $report [format "die area %.0f um2" [expr {$die_right * $die_top}]]
foreach channel {0 1 2 3} {
  puts $report [format "channel %s: %d nets, %.2f um (A), %.2f um (B)" [lindex $channel_names $channel] \
    [lindex $channel_nets $channel] [lindex $heights_a $channel] [lindex $heights_b $channel]]
}
for {set row 0} {$row < 3} {incr row} {
  foreach entry [lindex $macro_rows $row] {
    set inst [lindex $entry 0]
    puts $report "row $row [lindex $entry 1] [$inst getName] $macro_orient($inst) [$inst getLocation]"
  }
}
close $report

write_db $::env(STAGE_DIR)/demura.odb
write_def $::env(STAGE_DIR)/demura.def
