# tsa floorplan: outline, macro spine, pins and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Cell and macro area, with the scan flops already in place
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isBlock]} {
    flow_fail "unexpected block [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != $macro_count} {
  flow_fail "found [llength $macros] $macro_master macros, expected $macro_count"
}

# Outline
# The die and core are frozen with the RTL, so that a later netlist moves
# neither the pins nor the feed points.
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set spine_height_min [expr {4 * $macro_height + 3 * $pair_row_gap_min}]
if {$core_height < $spine_height_min} {
  flow_fail [format "core height %.2f um is below the spine's %.2f um" $core_height $spine_height_min]
}

set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $kit_make_tracks

puts [format "floorplan: cells %.1f um2 (scan flops included), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um, height/width %.4f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "floorplan: starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro spine
# Slice K: even bank flipped (pins east), odd bank unflipped (pins west),
# facing each other across the channel. Pair-row r holds slice 2r in the
# west pair-column and slice 2r+1 in the east one.
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set spine_x0 [snap_near [expr {$core_x0 + $spine_west_fraction * $core_width}] $macro_grid_x]
set odd_offset [snap_up [expr {$macro_width + $pair_channel}] $macro_grid_x]
set pair_width_x [expr {$odd_offset + $macro_width}]
set column_x(0) $spine_x0
set column_x(1) [snap_up [expr {$spine_x0 + $pair_width_x}] $macro_grid_x]
set spine_x1 [expr {$column_x(1) + $pair_width_x}]

# Spare height is shared between the three gaps and the two ends. The macro
# height (42 um) is no multiple of 2.16 um, so the pair-row step is rounded up
# to one, which keeps every origin on the grid where rows and M4 tracks meet.
set pair_row_gap [snap_down [expr {($core_height - 4 * $macro_height) / 5.0}] $macro_grid_y]
set pair_row_gap [expr {max($pair_row_gap, $pair_row_gap_min)}]
set pair_row_step [snap_up [expr {$macro_height + $pair_row_gap}] $macro_grid_y]
set pair_row_gap [expr {$pair_row_step - $macro_height}]
set spine_height [expr {3 * $pair_row_step + $macro_height}]
set spine_y0 [snap_near [expr {$core_y0 + ($core_height - $spine_height) / 2.0}] $macro_grid_y]
set spine_y0 [expr {max($spine_y0, [snap_up $core_y0 $macro_grid_y])}]
set spine_y0 [expr {min($spine_y0, [snap_down [expr {$core_y0 + $core_height - $spine_height}] $macro_grid_y])}]
for {set row 0} {$row < 4} {incr row} {
  set row_y($row) [expr {$spine_y0 + $row * $pair_row_step}]
}
set spine_y1 [expr {$row_y(3) + $macro_height}]
if {$spine_y0 < $core_y0 || $spine_y1 > $core_y0 + $core_height} {
  flow_fail "the spine does not fit the core height"
}

foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_name_pattern $name -> slice bank]} {
    flow_fail "macro name $name does not match $macro_name_pattern"
  }
  if {[info exists placed($slice,$bank)]} {
    flow_fail "two macros for slice $slice, $bank bank"
  }
  set placed($slice,$bank) $name
  set row [expr {$slice / 2}]
  set column [expr {$slice % 2}]
  if {$bank eq "even"} {
    set x $column_x($column)
    set orientation MY
  } else {
    set x [expr {$column_x($column) + $odd_offset}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-36s slice %d %-4s at (%.3f, %.3f) %s" $name $slice $bank $x $row_y($row) $orientation]
}
puts [format "floorplan: spine x %.3f to %.3f, y %.3f to %.3f, channel %.3f um, pair-row gap %.3f um" \
  $spine_x0 $spine_x1 $spine_y0 $spine_y1 [expr {$odd_offset - $macro_width}] $pair_row_gap]

# Keep-outs
# The backs of the two pair-columns leave a sliver too narrow for a row.
set sliver_x0 [expr {$column_x(0) + $pair_width_x}]
if {$column_x(1) - $sliver_x0 > 0.001} {
  odb::dbBlockage_create $block \
    [expr {round($sliver_x0 * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
    [expr {round($column_x(1) * $dbu)}] [expr {round($spine_y1 * $dbu)}]
}

# Pins
# Horizontal pins (M4) sit on the M4 tracks, vertical ones (M5) on the M5
# tracks between the straps, both on the die edge.
set m4_track_offset 0.012
set m4_track_pitch 0.048
set m5_track_offset 0.012
set m5_track_pitch 0.048
set horizontal_pin_size {0.240 0.024}
set vertical_pin_size {0.024 0.240}
set pin_inset 0.120

# The location is the pin's centre, half its length in from the edge.
proc place_edge_pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc m4_track {y} {
  return [expr {$::m4_track_offset + round(($y - $::m4_track_offset) / $::m4_track_pitch) * $::m4_track_pitch}]
}

# M5 tracks clear of the straps. The grid lays three strap pairs in each
# pitch, a third of it apart, and pdngen centres each pair's first strap on
# its offset from the core edge. A pin keeps two tracks off every pair to
# meet the wide-wire spacing. The macros' own straps are dense across the
# whole spine, so no pin stands in the spine's columns.
proc m5_free_tracks {x0 x1} {
  set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set keep [expr {2 * $::m5_track_pitch}]
  set period [expr {$::m5_strap_pitch / 3.0}]
  set tracks {}
  set first [expr {int(ceil(($x0 - $::m5_track_offset) / $::m5_track_pitch))}]
  set last [expr {int(floor(($x1 - $::m5_track_offset) / $::m5_track_pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$::m5_track_offset + $index * $::m5_track_pitch}]
    set phase [expr {fmod($x - ($::core_margin_x + $::m5_strap_offset - $::m5_strap_width / 2.0), $period)}]
    if {$phase < 0} {
      set phase [expr {$phase + $period}]
    }
    set beside_spine [expr {$x < $::spine_x0 - $keep || $x > $::spine_x1 + $keep}]
    if {$beside_spine && $phase > $pair + $keep && $phase < $period - $keep} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Place names on free M5 tracks, every step-th one, as near to center_x as
# the free tracks allow.
proc place_vertical_pins {names layer edge_y center_x step} {
  set count [llength $names]
  set span [expr {$count * $step * $::m5_track_pitch * 1.6 + 4 * $::m5_strap_pitch}]
  set tracks [m5_free_tracks [expr {$center_x - $span / 2}] [expr {$center_x + $span / 2}]]
  set picked {}
  for {set index 0} {$index < [llength $tracks]} {incr index $step} {
    lappend picked [lindex $tracks $index]
  }
  if {[llength $picked] < $count} {
    flow_fail "only [llength $picked] free M5 tracks for $count pins near x = $center_x"
  }
  set start 0
  set best_distance {}
  for {set first 0} {$first + $count <= [llength $picked]} {incr first} {
    set middle [expr {([lindex $picked $first] + [lindex $picked [expr {$first + $count - 1}]]) / 2.0}]
    set distance [expr {abs($middle - $center_x)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set start $first
      set best_distance $distance
    }
  }
  foreach name $names {
    place_edge_pin $name $layer [lindex $picked $start] $edge_y $::vertical_pin_size
    incr start
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: lane j at the height of its slice, lane 0 at the south
set lanes_per_pair_row 16
set bits_per_lane 16
for {set row 0} {$row < 4} {incr row} {
  set bits [expr {$lanes_per_pair_row * $bits_per_lane}]
  set pitch [expr {$macro_height / $bits}]
  for {set index 0} {$index < $bits} {incr index} {
    set bit [expr {$row * $bits + $index}]
    set y [m4_track [expr {$row_y($row) + ($index + 0.5) * $pitch}]]
    place_edge_pin "sym_data\[$bit\]" M4 $pin_inset $y $horizontal_pin_size
  }
}
set gap_middle [expr {$row_y(2) - $pair_row_gap / 2.0}]
place_edge_pin sym_valid M4 $pin_inset [m4_track $gap_middle] $horizontal_pin_size

# East: the equalizer message near the middle
set message_pins [concat msg_valid msg_locked [bus msg_template 3] [bus msg_position 15]]
set message_pitch [expr {4 * $m4_track_pitch}]
set message_y0 [expr {$core_y0 + $core_height / 2.0 - [llength $message_pins] * $message_pitch / 2.0}]
set index 0
foreach name $message_pins {
  place_edge_pin $name M4 [expr {$die_width - $pin_inset}] [m4_track [expr {$message_y0 + $index * $message_pitch}]] $horizontal_pin_size
  incr index
}

# South: the register port under the east half, where the bridge sits
set register_pins [concat reg_clk reg_rst_n reg_req reg_write reg_ack \
  [bus reg_addr 12] [bus reg_wdata 32] [bus reg_rdata 32]]
place_vertical_pins $register_pins M5 $pin_inset [expr {($spine_x1 + $core_x0 + $core_width) / 2.0}] 3

# North: clock, reset and scan as near the middle as the spine's straps allow
set north_pins [concat [bus scan_in 16] rst_n clk scan_en [bus scan_out 16]]
place_vertical_pins $north_pins M5 [expr {$die_height - $pin_inset}] [expr {$die_width / 2.0}] 3

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed_pin 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set placed_pin 1
    }
  }
  if {!$placed_pin} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_fail "pins without a place: [lrange $unplaced 0 19]"
}
