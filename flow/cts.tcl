# Stage 5: clock tree, balance, macro clocks, and repair at SS and FF

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl
source $block_dir/clock.tcl

load_stage 4_place $block_corners
read_constraints
set_routing_setup
set_dont_use $placement_dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The tree then balances the registers alone, and the macros go back on it
# below at a chosen lead. Every macro must hang on the clock port's own net.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne $balanced_clock} {
      flow_fail "macro [$inst getName] is not clocked from the $balanced_clock port"
    }
    $iterm disconnect
    lappend macros $inst
  }
}

# Tree
# Clock wires longer than the limit get buffers, because the tree builder
# leaves some registers on long branches whose slew breaks sign-off's limit.
clock_tree_synthesis {*}$cts_arguments
repair_clock_nets -max_wire_length $clock_max_wire_length
set_propagated_clock [all_clocks]

# Leaf buffers whose registers see too slow an edge move to the middle of
# their registers. The tree builder places a leaf by the cluster's region,
# and where the placer spread a cluster the wire to its far end sets the slew.
estimate_parasitics -placement
report_worst_slack -max
set relocated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slowest 0.0
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set slowest [expr {max($slowest, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$slowest > $clock_slew_target_ps} {
    [$driver getInst] setLocation \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    incr relocated
  }
}
puts "cts: $relocated leaf buffers moved to their registers"
set_placement_padding -global -left 0 -right 0
detailed_placement

# Clock arrival in ps at one corner, midway between early and late, as the
# SDC's mean arrival takes it
proc arrival_ps {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $::balanced_clock $corner]} {
    flow_fail "no arrival of $::balanced_clock at [sta::get_full_name $pin] ($corner)"
  }
  return [sta::time_sta_ui [dict get $arrivals $::balanced_clock $corner]]
}

proc mean_arrival_ps {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_ps $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the tree at and below a net, through buffers alone. From the clock
# port's own net, these are the tree's ungated nets.
proc buffer_tree {net} {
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

proc ungated_nets {} {
  return [buffer_tree [[$::block findBTerm $::balanced_clock] getNet]]
}

# Register clock pins at or below a net, through buffers and clock gates
proc register_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend sinks [sta_pin $iterm]
      } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Taps: the tree's inner nets, driven by a buffer and feeding only buffers
# and clock gates, each with its arrival and place. Nets that feed registers
# or macros are left alone, so that no move disturbs registers already in
# place.
proc tree_taps {corner} {
  set taps {}
  foreach net [ungated_nets] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inner 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_register $inst] || [[$inst getMaster] isBlock])} {
        set inner 0
      }
    }
    if {$inner} {
      lappend taps [list $net [arrival_ps [sta_pin $driver] $corner] {*}[pin_location $driver]]
    }
  }
  return $taps
}

# Retapping
# A unit is a clock input pin (a buffer's or a clock gate's) with the sinks
# below it and a target for their mean arrival. The delay from the input pin
# to the sinks' mean is measured, and the unit moves to the tap whose arrival
# plus that delay and an allowance for the new wire lands nearest the target,
# a near tap winning over a far one. Each round measures again, so the wire
# allowance only has to be roughly right.
set wire_ps_per_um 0.15
set distance_weight_ps_per_um 0.05
set retap_moves_per_round 12
set retap_reach_um 50.0
set clock_delay_count 0

proc downstream_nets {iterm} {
  set found {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set found [concat $found [buffer_tree [$output getNet]]]
    }
  }
  return $found
}

proc retap {units corner tolerance rounds label {all_sinks {}}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    # The timer finds arrivals only on demand, so a full timing pass goes first.
    report_worst_slack -max
    set taps [tree_taps $corner]
    set global_mean [expr {[llength $all_sinks] > 0 ? [mean_arrival_ps $all_sinks $corner] : 0.0}]

    # Misses, the worst first
    set measured {}
    foreach unit $units {
      set input [dict get $unit input]
      set target [expr {[llength $all_sinks] > 0 ? $global_mean : [dict get $unit target]}]
      if {[$input getNet] eq "NULL"} {
        lappend measured [list 1e9 1e9 [dict get $unit internal] $target $unit]
      } else {
        set mean [mean_arrival_ps [dict get $unit sinks] $corner]
        set miss [expr {$mean - $target}]
        lappend measured [list [expr {abs($miss)}] $miss [expr {$mean - [arrival_ps [sta_pin $input] $corner]}] $target $unit]
      }
    }
    set measured [lsort -real -decreasing -index 0 $measured]

    # Moves of the worst few units, one to a tap, each to a tap nearby and
    # only where it gains clearly. Every move loads its tap and shifts what
    # hangs below it, so small steps converge where large ones swing.
    set moved 0
    set worst [expr {[llength $measured] > 0 ? [lindex $measured 0 0] : 0.0}]
    set taken [dict create]
    foreach entry $measured {
      lassign $entry size miss internal target unit
      if {$size <= $tolerance || $round == $rounds || $moved >= $::retap_moves_per_round} {
        continue
      }
      set input [dict get $unit input]
      lassign [pin_location $input] x y
      set best ""
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $::retap_reach_um || $net in [dict get $unit excluded] || [dict exists $taken $net]} {
          continue
        }
        set predicted_miss [expr {abs($arrival + $::wire_ps_per_um * $distance + $internal - $target)}]
        set cost [expr {$predicted_miss + $::distance_weight_ps_per_um * $distance}]
        if {$cost < $best_cost && $predicted_miss < $size - 5.0} {
          set best_cost $cost
          set best $net
        }
      }
      if {$best ne "" && $best ne [$input getNet]} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $best
        dict set taken $best 1
        incr moved
      } elseif {$best eq "" && $miss < -$tolerance && [$input getNet] ne "NULL"} {
        # An early unit with no better tap in reach gets a buffer of delay.
        set index [incr ::clock_delay_count]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::balance_delay_buffer] "clock_delay_buffer_$index"]
        set delayed [odb::dbNet_create $::block "clock_delay_$index"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $delayed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        incr moved
      }
    }
    puts [format "cts: %s round %d, worst miss %.1f ps at %s, %d units moved" $label $round $worst $corner $moved]
    if {$moved == 0} {
      break
    }
  }
}

# Balance
# The tree builder matches the ungated registers to the clock gates'
# subtrees with coarse delay buffers, which left groups of registers up to
# 120 ps from the mean. Each clock gate and each ungated leaf buffer whose
# registers miss the mean by more than the tolerance is moved to a better tap.
proc balance_units {} {
  set units {}
  foreach net [ungated_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
      } elseif {[string match BUF* $master_name]} {
        # A buffer that also feeds other buffers would drag their registers
        # along, so only leaf buffers move.
        set sinks {}
        set leaf 1
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[is_register [$load getInst]]} {
            lappend sinks [sta_pin $load]
          } else {
            set leaf 0
          }
        }
        if {!$leaf} {
          continue
        }
      } else {
        continue
      }
      if {[llength $sinks] > 0} {
        lappend units [dict create input $iterm sinks $sinks target 0.0 internal 0.0 \
          excluded [downstream_nets $iterm]]
      }
    }
  }
  return $units
}
retap [balance_units] $balance_corner $balance_tolerance_ps 12 balance \
  [register_sinks [[$block findBTerm $balanced_clock] getNet]]

# Macro clocks back on the tree
# Each pair of macros that share a channel gets a buffer beside its pins.
# The target is the pair's channel registers' mean arrival at the lead
# corner less the lead.
proc channel_registers {macro} {
  set found [dict create]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq $::macro_clock_pin} {
      continue
    }
    set backward [$pin isInputSignal]
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          if {$backward && ![$other isOutputSignal] || !$backward && ![$other isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] [sta_pin [$inst findITerm CLK]]
            continue
          }
          foreach next_pin [$inst getITerms] {
            if {($backward ? [$next_pin isInputSignal] : [$next_pin isOutputSignal]) && [$next_pin getNet] ne "NULL"} {
              lappend next [$next_pin getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

set groups {}
foreach macro $macros {
  set location [pin_location [$macro findITerm $macro_clock_pin]]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members group_location
    if {hypot([lindex $location 0] - [lindex $group_location 0], [lindex $location 1] - [lindex $group_location 1]) <= $macro_pair_distance} {
      lset groups $index [list [concat $members [list $macro]] $group_location]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $macro] $location]
  }
}

estimate_parasitics -placement
report_worst_slack -max
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_units {}
set index 0
foreach group $groups {
  lassign $group members location
  set registers {}
  foreach macro $members {
    lappend registers {*}[channel_registers $macro]
  }
  if {[llength $registers] == 0} {
    flow_fail "no channel registers for [lmap macro $members {$macro getName}]"
  }
  set target [expr {[mean_arrival_ps [lsort -unique $registers] $lead_corner] - $macro_clock_lead_ps}]

  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sinks {}
  foreach macro $members {
    set pin [$macro findITerm $macro_clock_pin]
    $pin connect $net
    lappend sinks [sta_pin $pin]
  }
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend macro_units [dict create input [$buffer findITerm A] sinks $sinks target $target \
    internal $macro_buffer_ps excluded [list $net]]
  puts [format "cts: macro pair %d, %s, %d channel registers, target %.1f ps at %s" $index \
    [join [lmap macro $members {$macro getName}] ,] [llength $registers] $target $lead_corner]
  incr index
}
retap $macro_units $lead_corner $macro_clock_tolerance_ps 5 "macro clocks"
foreach unit $macro_units {
  puts [format "cts: %s lead %.1f ps at %s" [[[dict get $unit input] getInst] getName] \
    [expr {[dict get $unit target] + $macro_clock_lead_ps - [mean_arrival_ps [dict get $unit sinks] $lead_corner]}] $lead_corner]
}

# Legalize the tree and the macro clock buffers
set_placement_padding -global -left 0 -right 0
detailed_placement

# Constraints again, now that port delays can count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Repair
# Hold is repaired with the scan enable free, so that shift paths along the
# chains get their hold buffers too.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement check: $message"
}

# Mirroring and reports
# optimize_mirroring sorts nets by length, with ties in an order that follows
# their addresses. Nets made after the threaded steps above land wherever the
# heap then has room, so runs from one placed database mirrored one to three
# cells differently. A new session reads every net from the database in one
# thread, in the same order each time, so the mirroring runs there.
save_stage 5_cts.unmirrored
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    -log $build_dir/logs/5_cts.mirror.log $flow_dir/cts_mirror.tcl >@ stdout 2>@ stderr} message]} {
  flow_fail "mirroring session: $message"
}
require_file $build_dir/5_cts.odb
