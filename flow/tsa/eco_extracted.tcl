# Stage 7.1: tsa repairs on the ECO's routed and extracted database

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl
source $block_dir/clock.tcl

load_stage 7_eco $block_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO stage repairs on the routed stage's extraction, and its route then
# gives some nets other paths. In run 06 a BUFx16f at the spine drove
# eleven front-end registers 40 um east of it, and their clock pins reached
# 67 ps at SS and 65 ps at TT. Such a driver is moved to the middle of its
# registers, which shortens the leaf wire and lengthens only the wire into the
# buffer. Four data pins also ended over the 320 ps slew limit at SS, so
# slew and capacitance are repaired once more on this extraction.
proc slow_leaf_nets {limit_ps} {
  set leaf_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net ne "NULL"} {
        dict lappend leaf_nets [$clock_net getName] [$inst getName]
      }
    }
  }
  set slow [dict create]
  dict for {net_name sinks} $leaf_nets {
    set slowest 0.0
    foreach sink $sinks {
      set slowest [expr {max($slowest, [get_property [get_pins $sink/CLK] slew_max])}]
    }
    if {$slowest > $limit_ps} {
      dict set slow $net_name $slowest
    }
  }
  return $slow
}

read_extraction $build_dir/7_eco.odb 7_1_eco.before
set ::clock_tree_built 1
read_constraints
set_routing_setup
set routed_clock_slew_ps 55
set slow [slow_leaf_nets $routed_clock_slew_ps]
dict for {net_name slowest} $slow {
  puts [format "eco_extracted: %s reaches %.1f ps" $net_name $slowest]
}

set masters_before [instance_masters]
global_route -start_incremental

# Slew and capacitance
# The margin is the route stage's, since sign-off's extraction found four
# pins over the limit in run 06 where this one, with no margin, found one.
set_dont_use $placement_dont_use_cells
repair_design -slew_margin 10 -cap_margin 10

# Driver moves
set moved {}
set touched_nets [dict create]
dict for {net_name slowest} $slow {
  set net [$block findNet $net_name]
  set driver NULL
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    flow_fail "clock net $net_name reaches [format %.1f $slowest] ps and has no buffer to move"
  }
  set box [$driver getBBox]
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set distance [expr {hypot($centre_x - ([$box xMin] + [$box xMax]) / 2.0, $centre_y - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
  puts [format "eco_extracted: %s (%s) stands %.1f um from the middle of its %d registers" \
    [$driver getName] [[$driver getMaster] getName] $distance $sinks]
  if {$distance < 5.0} {
    flow_fail "clock net $net_name reaches [format %.1f $slowest] ps with its driver beside its registers"
  }
  $driver setLocation [expr {int($centre_x - [$box getDX] / 2.0)}] [expr {int($centre_y - [$box getDY] / 2.0)}]
  lappend moved $driver
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      dict set touched_nets [$pin_net getName] $pin_net
    }
  }
}

# Port registers against their clock's mean
# Sign-off holds each register on a port path within a window of its clock's
# mean arrival, 5% of the period (47.6 ps for clk), at every corner. The
# tree balances on placement's estimate of the clock wires. Routed, in run
# 10, the mean of clk came 22 ps earlier while the front end's input
# registers kept their arrival, and 22 of them ended up to 50.7 ps from the
# mean at SS. Here each clock unit (a leaf buffer or a clock gate, with the
# registers below it) whose port registers lie further from the mean than
# the window less a margin is mended, the ways tried in the order given
# below the procedures. The margin covers the new wires, which the
# prediction allows for only roughly, and the load that each move adds to
# the net it joins, which in a trial on the clock-tree database delayed the
# other registers under that net by about 5 ps. A larger leaf driver is no
# remedy for a late unit: in the same trial one made its own registers 2 ps
# later, through the load of its input on the net above.
set port_clock_margin_ps 10.0
set port_clock_aim_ps 5.0
# A tap's shift may differ from the aim by this much at SS. Without it a
# trial on run 11's routed extraction moved units by 42 and 62 ps where 7
# and 14 were wanted, which would shift their other registers as far. At
# 8 ps it left a front-end slice's gate, 9.6 ps from its aim, where it was.
set port_clock_shift_tolerance_ps 12.0
set port_clock_reach_um 50.0
set port_clock_wire_ps_per_um 0.15
set port_clock_distance_weight 0.05

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The clock input of a buffer or a clock gate
proc clock_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match BUF* $master_name]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master_name]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# Nets at and below a net through buffers alone
proc clock_buffer_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Register clock pins below a cell's output, through buffers and clock gates,
# by the timer's names
proc clock_unit_registers {inst} {
  set names {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[clock_register $load]} {
        lappend names [sta::get_full_name [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]]
      } elseif {[clock_input $load] ne ""} {
        set output [[$load findITerm [expr {[string match ICG* [[$load getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $names
}

# The first net of a clock's buffered stretch: up through buffers to a clock
# gate's output or the clock port
proc clock_stretch_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if {$up eq "NULL"} {
      return $net
    }
    set net $up
  }
}

proc pin_arrivals_ps {iterm clock} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    flow_fail "no arrival of $clock at [sta::get_full_name $pin]"
  }
  set found [dict create]
  dict for {corner time} [dict get $times $clock] {
    dict set found $corner [sta::time_sta_ui $time]
  }
  return $found
}

proc iterm_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Port registers' offsets from their clock's mean, by sourcing the clock
# report, which finds the port registers as sign-off does. Returns a dict of
# register pin name to clock and offsets by corner, and sets
# ::port_clock_windows to each clock's window.
proc port_register_offsets {report} {
  set ::clock_report $report
  uplevel #0 [list source [file join [file dirname $::flow_dir] scripts report_clock.tcl]]
  set offsets [dict create]
  set ::port_clock_windows [dict create]
  dict for {clock pins} $::arrivals {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    dict set ::port_clock_windows $clock [expr {max($::port_window_share * $period, $::port_window_least_ps)}]
    dict for {pin corner_times} $pins {
      set name [sta::get_full_name $pin]
      if {![dict exists $::port_pins $name]} {
        continue
      }
      set by_corner [dict create]
      dict for {corner time} $corner_times {
        dict set by_corner $corner [expr {[sta::time_sta_ui $time] - [dict get $::clock_means $clock $corner]}]
      }
      dict set offsets $name [list $clock $by_corner]
    }
  }
  return $offsets
}

set port_offsets [port_register_offsets $report_dir/7_1_eco.clock.before.txt]
set units [dict create]
dict for {name entry} $port_offsets {
  lassign $entry clock by_corner
  set limit [expr {[dict get $port_clock_windows $clock] - $port_clock_margin_ps}]
  set worst [tcl::mathfunc::max {*}[lmap offset [dict values $by_corner] {expr {abs($offset)}}]]
  if {$worst <= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "" || [clock_input [$driver getInst]] eq ""} {
    flow_fail "port register $name is [format %.1f $worst] ps from the mean and its clock has no buffer or gate to move"
  }
  # A unit whose input net feeds nothing else takes its driver along, so
  # that no buffer is left without a load.
  set unit [$driver getInst]
  while {1} {
    set input_net [[clock_input $unit] getNet]
    set loads 0
    foreach load [$input_net getITerms] {
      incr loads [$load isInputSignal]
    }
    set up [clock_driver $input_net]
    if {$loads > 1 || $up eq "" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
      break
    }
    set unit [$up getInst]
  }
  dict set units [$unit getName] $clock
}
puts "eco_extracted: [dict size $units] clock units hold port registers beyond the window less $port_clock_margin_ps ps"

# The shifts that keep the given registers' port offsets inside the limit,
# as dicts of corner to the least and to the greatest shift
proc port_shift_range {names limit} {
  set low [dict create]
  set high [dict create]
  foreach name $names {
    if {![dict exists $::port_offsets $name]} {
      continue
    }
    dict for {corner offset} [lindex [dict get $::port_offsets $name] 1] {
      set least [expr {-$limit - $offset}]
      set greatest [expr {$limit - $offset}]
      if {![dict exists $low $corner] || $least > [dict get $low $corner]} {
        dict set low $corner $least
      }
      if {![dict exists $high $corner] || $greatest < [dict get $high $corner]} {
        dict set high $corner $greatest
      }
    }
  }
  return [list $low $high]
}

# Moves a unit's clock input to the tap that brings its port registers
# nearest the aim, among inner nets of its own buffered stretch (nets that
# feed no register or macro) outside its own subtree and within reach.
# Returns whether it moved.
proc port_retap {unit clock limit} {
  set input [clock_input $unit]
  lassign [port_shift_range [clock_unit_registers $unit] $limit] low high
  set corners [dict keys $low]
  set reference $::balance_corner
  if {$reference ni $corners} {
    flow_fail "clock unit [$unit getName]: none of its registers is a port register"
  }
  foreach corner $corners {
    if {[dict get $low $corner] > [dict get $high $corner]} {
      puts [format "eco_extracted: %s: its port registers spread wider than the limit at %s" [$unit getName] $corner]
      return 0
    }
  }
  # The aim is a little inside the limit, not the middle of what it
  # allows, so that the unit's other registers move no more than needed.
  set low_reference [dict get $low $reference]
  set high_reference [dict get $high $reference]
  set middle [expr {($low_reference + $high_reference) / 2.0}]
  if {$low_reference > 0} {
    set wanted [expr {min($low_reference + $::port_clock_aim_ps, $middle)}]
  } else {
    set wanted [expr {max($high_reference - $::port_clock_aim_ps, $middle)}]
  }
  set input_arrival [pin_arrivals_ps $input $clock]
  lassign [iterm_um $input] x y

  set own [dict create]
  foreach iterm [$unit getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach net [clock_buffer_nets [$iterm getNet]] {
        dict set own [$net getName] 1
      }
    }
  }
  set best ""
  set best_cost 1e9
  set best_shift 0.0
  set nearest_miss 1e9
  set nearest "none in reach"
  foreach net [clock_buffer_nets [clock_stretch_root [$input getNet]]] {
    set driver [clock_driver $net]
    if {$driver eq "" || $net eq [$input getNet] || [dict exists $own [$net getName]] || ([dict exists $::port_taps_taken [$net getName]] && [dict get $::port_taps_taken [$net getName]] >= $::port_clock_moves_per_net)} {
      continue
    }
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([clock_register [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock])} {
        set inner 0
      }
    }
    if {!$inner} {
      continue
    }
    lassign [iterm_um $driver] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::port_clock_reach_um} {
      continue
    }
    set tap_arrival [pin_arrivals_ps $driver $clock]
    set fits 1
    foreach corner $corners {
      set scale [expr {[dict get $::clock_means $clock $corner] / [dict get $::clock_means $clock $reference]}]
      set shift [expr {[dict get $tap_arrival $corner] + $::port_clock_wire_ps_per_um * $scale * $distance - [dict get $input_arrival $corner]}]
      if {$shift < [dict get $low $corner] || $shift > [dict get $high $corner]} {
        set fits 0
      }
      if {$corner eq $reference} {
        set reference_shift $shift
      }
    }
    set cost [expr {abs($reference_shift - $wanted) + $::port_clock_distance_weight * $distance}]
    if {abs($reference_shift - $wanted) < $nearest_miss} {
      set nearest_miss [expr {abs($reference_shift - $wanted)}]
      set nearest [format "%s, %+.1f ps at %.1f um%s" [$net getName] $reference_shift $distance [expr {$fits ? "" : ", outside the limit at a corner"}]]
    }
    if {$fits && abs($reference_shift - $wanted) <= $::port_clock_shift_tolerance_ps && $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_shift $reference_shift
    }
  }
  if {$best eq ""} {
    puts [format "eco_extracted: %s stays, aim %+.1f ps at %s, nearest tap %s" [$unit getName] $wanted $reference $nearest]
    return 0
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect $best
  dict incr ::port_taps_taken [$best getName]
  dict set ::touched_nets [$old_net getName] $old_net
  dict set ::touched_nets [$best getName] $best
  puts [format "eco_extracted: %s moves from %s to %s, %+.1f ps at %s (aim %+.1f)" \
    [$unit getName] [$old_net getName] [$best getName] $best_shift $reference $wanted]
  return 1
}

# Leaf nets, those that clock registers, each with its net, its registers'
# count, their arrival sums by corner and their places
proc leaf_net_table {} {
  set table [dict create]
  dict for {clock pins} $::arrivals {
    dict for {pin corner_times} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set key [$net getName]
      if {[dict exists $table $key]} {
        lassign [dict get $table $key] net count sums points
      } else {
        set count 0
        set sums [dict create]
        set points {}
      }
      incr count
      dict for {corner time} $corner_times {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + [sta::time_sta_ui $time]}]
      }
      lappend points [iterm_um $iterm]
      dict set table $key [list $net $count $sums $points]
    }
  }
  return $table
}

# Moves one port register to the leaf net nearby, in its own buffered
# stretch, whose registers' arrival brings it nearest inside the limit.
# Returns whether it moved.
proc port_register_move {name clock limit} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set old_net [$iterm getNet]
  set root [clock_stretch_root $old_net]
  lassign [iterm_um $iterm] x y
  set offsets [lindex [dict get $::port_offsets $name] 1]
  set reference $::balance_corner
  set best ""
  set best_cost 1e9
  dict for {key entry} $::port_leaf_nets {
    lassign $entry net count sums points
    if {$net eq $old_net || ([dict exists $::port_moves_onto $key] && [dict get $::port_moves_onto $key] >= $::port_clock_moves_per_net)} {
      continue
    }
    set distance 1e9
    foreach point $points {
      lassign $point point_x point_y
      set distance [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
    }
    if {$distance > $::port_register_reach_um} {
      continue
    }
    if {![dict exists $::port_stretch_roots $key]} {
      dict set ::port_stretch_roots $key [[clock_stretch_root $net] getName]
    }
    if {[dict get $::port_stretch_roots $key] ne [$root getName]} {
      continue
    }
    set fits 1
    dict for {corner offset} $offsets {
      set scale [expr {[dict get $::clock_means $clock $corner] / [dict get $::clock_means $clock $reference]}]
      set predicted [expr {[dict get $sums $corner] / $count + $::port_clock_wire_ps_per_um * $scale * $distance \
        - [dict get $::clock_means $clock $corner]}]
      if {abs($predicted) > $limit} {
        set fits 0
      }
      if {$corner eq $reference} {
        set reference_predicted $predicted
      }
    }
    set cost [expr {$::port_clock_distance_weight * $distance \
      + 10.0 * max(0.0, abs($reference_predicted) - ($limit - $::port_clock_aim_ps))}]
    if {$fits && $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_predicted $reference_predicted
    }
  }
  if {$best eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  dict incr ::port_moves_onto [$best getName]
  dict set ::touched_nets [$old_net getName] $old_net
  dict set ::touched_nets [$best getName] $best
  puts [format "eco_extracted: %s moves from %s to %s, %+.1f ps from the mean at %s (was %+.1f)" \
    $name [$old_net getName] [$best getName] $best_predicted $reference [dict get $offsets $reference]]
  return 1
}

# Each unit moves whole to a tap if it can, or else with the clock gate
# above it, or else its stray port registers move one by one to nearby leaf
# nets; an early unit that none of these mends gets a delay buffer.
set port_register_reach_um 15.0
set port_clock_moves_per_net 2
set port_taps_taken [dict create]
set port_moves_onto [dict create]
set port_stretch_roots [dict create]
set port_leaf_nets [leaf_net_table]
set retapped 0
set registers_moved 0
set delayed 0
set unmended 0
# Units below one clock gate go together: the gate moves if it can, and
# only otherwise its units one by one. On run 11's routed extraction a whole
# gated group of a front-end slice lay 42 to 48 ps late, and moving its
# units one at a time moved the gate once for each of them.
set groups [dict create]
dict for {unit_name clock} $units {
  set root_driver [clock_driver [clock_stretch_root [[clock_input [$block findInst $unit_name]] getNet]]]
  if {$root_driver ne "" && [string match ICG* [[[$root_driver getInst] getMaster] getName]]} {
    dict lappend groups [[$root_driver getInst] getName] $unit_name
  } else {
    dict lappend groups $unit_name $unit_name
  }
}
set mended_groups [dict create]
dict for {unit_name clock} $units {
  set unit [$block findInst $unit_name]
  set limit [expr {[dict get $port_clock_windows $clock] - $port_clock_margin_ps}]
  set gate ""
  dict for {group_name members} $groups {
    if {$unit_name in $members && $group_name ne $unit_name} {
      set gate $group_name
    }
  }
  if {$gate ne ""} {
    if {![dict exists $mended_groups $gate]} {
      dict set mended_groups $gate [port_retap [$block findInst $gate] $clock $limit]
      incr retapped [dict get $mended_groups $gate]
    }
    if {[dict get $mended_groups $gate]} {
      continue
    }
  }
  if {[port_retap $unit $clock $limit]} {
    incr retapped
    continue
  }
  set strays {}
  foreach name [clock_unit_registers $unit] {
    if {[dict exists $port_offsets $name]} {
      set worst [tcl::mathfunc::max {*}[lmap offset [dict values [lindex [dict get $port_offsets $name] 1]] {expr {abs($offset)}}]]
      if {$worst > $limit} {
        lappend strays $name
      }
    }
  }
  set left {}
  foreach name $strays {
    if {[port_register_move $name $clock $limit]} {
      incr registers_moved
    } else {
      lappend left $name
    }
  }
  if {[llength $left] == 0} {
    continue
  }
  lassign [port_shift_range $left $limit] low high
  if {[dict get $low $balance_corner] > 0 && [llength $left] == [llength $strays]} {
    set input [clock_input $unit]
    set old_net [$input getNet]
    lassign [iterm_um $input] x y
    incr delayed
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_delay_buffer] "port_clock_delay_buffer_$delayed"]
    set net [odb::dbNet_create $block "port_clock_delay_$delayed"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $old_net
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set touched_nets [$old_net getName] $old_net
    puts [format "eco_extracted: %s gets a delay buffer" $unit_name]
    continue
  }
  foreach name $left {
    puts [format "eco_extracted: port register %s stays, %s" $name [lindex [dict get $port_offsets $name] 1]]
  }
  incr unmended [llength $left]
}
puts "eco_extracted: $retapped clock units moved to other taps, $registers_moved port registers to other leaf nets,\
  $delayed units delayed, $unmended port registers left beyond the limit"

# Clock buffers that the moves left without a load go, and the buffers
# above them that are left so in turn
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [clock_driver $net]
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set up [[$buffer findITerm A] getNet]
    puts "eco_extracted: [$buffer getName] is left without a load and goes"
    odb::dbInst_destroy $buffer
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched_nets $net_name
    if {$up ne "NULL"} {
      dict set touched_nets [$up getName] $up
    }
    incr removed
    set again 1
  }
}
puts "eco_extracted: $removed clock buffers without a load removed"

# New and resized cells join the moved drivers
lassign [changed_cells $masters_before] cells nets
foreach inst $cells {
  if {$inst ni $moved} {
    lappend moved $inst
  }
}
set touched_nets [dict merge $touched_nets $nets]
puts "eco_extracted: [llength $moved] cells moved, added or resized"
report_stage 7_1_eco
if {[llength $moved] == 0 && [dict size $touched_nets] == 0} {
  connect_supplies
  save_stage 7_1_eco
  exit
}
legalize_changes $moved
# A gcell or two over capacity is left to the detailed route, as in the ECO
# stage.
global_route -end_incremental -allow_congestion -verbose
route_changes $touched_nets 7_1_eco

# The result, on a fresh extraction
read_extraction $build_dir/7_1_eco.odb 7_1_eco.after
set slow [slow_leaf_nets $routed_clock_slew_ps]
dict for {net_name slowest} $slow {
  puts [format "eco_extracted: %s still reaches %.1f ps" $net_name $slowest]
}
set slew_report $report_dir/7_1_eco.slew.txt
report_check_types -max_slew -max_capacitance -violators > $slew_report
set slew_violators [regexp -all -line {VIOLATED} [exec cat $slew_report]]
if {$slew_violators > 0} {
  file delete $build_dir/7_1_eco.odb
  flow_fail "$slew_violators slew or capacitance violations after the repair (see $slew_report)"
}
if {[dict size $slow] > 0} {
  file delete $build_dir/7_1_eco.odb
  flow_fail "[dict size $slow] clock leaf nets still over $routed_clock_slew_ps ps at SS"
}

# Port registers against the whole window
set port_offsets [port_register_offsets $report_dir/7_1_eco.clock.txt]
set outside 0
dict for {name entry} $port_offsets {
  lassign $entry clock by_corner
  dict for {corner offset} $by_corner {
    if {abs($offset) > [dict get $port_clock_windows $clock]} {
      puts [format "eco_extracted: port register %s is %+.1f ps from the mean of %s at %s" $name $offset $clock $corner]
      incr outside
    }
  }
}
if {$outside > 0} {
  file delete $build_dir/7_1_eco.odb
  flow_fail "$outside port register arrivals still outside sign-off's window after the repair"
}
report_corners 7_1_eco
