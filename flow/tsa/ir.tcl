# Static IR drop at placement: TT, a capture window and a search window, 3 mW on each macro

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl
source $block_dir/bumps.tcl

load_stage 4_place $power_corner
read_constraints
estimate_parasitics -placement

set supply 0.70
set limit_pct 3.0
set macro_power_w 0.003
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The SDC is in ps, and the timer keeps activity densities per second.
set cycle_s [expr {[get_property [get_clocks clk] period] * 1e-12}]

# Clock gates by the state in which they run
# The timer's default activity gives a gated clock the enable's duty, and that
# came out near 1 for the front end's input gates and near 0 for the window and
# lane gates. A register keeps its D input's activity whether or not its clock
# runs. The default is therefore neither operating state, so each window sets
# the gated clocks and the registers behind them itself.
set gates(capture) {}
set gates(search) {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {[string match u_front_end.* $name] || [string match u_capture.* $name]} {
    lappend gates(capture) $gate
  } elseif {[string match u_window.* $name] || [string match g_lane* $name]} {
    lappend gates(search) $gate
  } else {
    flow_fail "clock gate $name belongs to no activity window"
  }
}
foreach state {capture search} {
  if {[llength $gates($state)] == 0} {
    flow_fail "no clock gates of the $state state"
  }
  set gated_clocks($state) {}
  set gated_outputs($state) {}
  foreach gate $gates($state) {
    set gated_clock [get_pins -of_objects $gate -filter "direction == output"]
    lappend gated_clocks($state) $gated_clock
    foreach load [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      if {![string match {*DF*} [get_property $register ref_name]]} {
        flow_fail "[get_full_name $gate] clocks [get_full_name $register], which is not a register"
      }
      lappend gated_outputs($state) {*}[get_pins -of_objects $register -filter "direction == output"]
    }
  }
  puts "ir: $state gates [llength $gates($state)], register outputs behind them [llength $gated_outputs($state)]"
}

set macros [get_cells -filter "ref_name == $macro_master" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

# Activity common to both windows
# The compensator sends a beat on every cycle, and random symbols toggle each
# bit on half of the beats. Resets are released, and the register port and
# scan are idle.
set_power_activity -input_ports [get_ports sym_data*] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports {sym_valid rst_n reg_rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in*}] -activity 0 -duty 0

# Caps every net at half a transition a cycle, the most that random data
# gives without glitches. The timer's propagation counts glitches, which the
# sign-off's workload simulation does not, and with its default activity some
# nets reached 17 transitions a cycle.
proc cap_activity {} {
  set cap [expr {0.5 / $::cycle_s}]
  set capped {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ni {clock user} && $density > $cap} {
      lappend capped [list $pin $duty]
    }
  }
  foreach entry $capped {
    lassign $entry pin duty
    sta::set_power_pin_activity $pin $cap $duty
    lappend ::window_pins $pin
  }
  return [llength $capped]
}

# One window: the gates of its own state clock every cycle, the others are
# stopped with their registers held, and the macros' outputs change on every
# cycle of a search read.
proc set_window {state} {
  foreach pin $::window_pins {
    sta::unset_power_pin_activity $pin
  }
  set ::window_pins {}
  foreach other {capture search} {
    if {$other eq $state} {
      set_power_activity -pins $::gated_clocks($other) -activity 2 -duty 0.5
    } else {
      set_power_activity -pins $::gated_clocks($other) -activity 0 -duty 0
      set_power_activity -pins $::gated_outputs($other) -activity 0 -duty 0.5
      lappend ::window_pins {*}$::gated_outputs($other)
    }
    lappend ::window_pins {*}$::gated_clocks($other)
  }
  set_power_activity -pins $::macro_outputs -activity [expr {$state eq "search" ? 0.5 : 0}] -duty 0.5
  lappend ::window_pins {*}$::macro_outputs
  set capped [cap_activity]
  puts "ir: $state window, $capped nets capped at 0.5 transitions a cycle"
}

# Feed points as voltage sources, one file a rail
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set points($net) [bump_points $net $die_width $die_height]
  set channel [open $report_dir/ir_$net.vsrc w]
  foreach point $points($net) {
    puts $channel "[lindex $point 0], [lindex $point 1], 0.5, $voltage"
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage $voltage
}

# The macros' figure comes on top of their Liberty power, as signoff adds it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
  }
}

set window_pins {}
set lines {}
set failed {}
foreach state {capture search} {
  set_window $state

  report_power > $report_dir/power_$state.txt
  set timer_w {}
  foreach line [split [exec cat $report_dir/power_$state.txt] \n] {
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> timer_w
  }
  if {$timer_w eq {}} {
    flow_fail "no total in power_$state.txt"
  }
  set total_w [expr {$timer_w + [llength $macros] * $macro_power_w}]
  lappend lines [format "%s power_mw %.1f (timer %.1f with the macros' Liberty power, plus %.1f for the macros)" \
    $state [expr {1e3 * $total_w}] [expr {1e3 * $timer_w}] [expr {1e3 * [llength $macros] * $macro_power_w}]]

  foreach net {VDD VSS} {
    set voltages $report_dir/ir_${state}_$net.voltage.csv
    analyze_power_grid -net $net -vsrc $report_dir/ir_$net.vsrc -voltage_file $voltages \
      -error_file $report_dir/ir_${state}_$net.errors.txt

    # Worst drop, from the solved voltages at the cells' supply pins, and the
    # drop that 99% of the pins stay under
    set worst 0.0
    set worst_at {}
    set drops {}
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        flow_fail "unread line in [file tail $voltages]: $line"
      }
      lassign $fields instance terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at [format "%s (%.1f, %.1f)" $instance $x $y]
      }
      lappend drops $drop
    }
    close $channel
    if {[llength $drops] == 0} {
      flow_fail "no instance voltages for $net in the $state window"
    }
    set drops [lsort -real -decreasing $drops]
    set percentile [lindex $drops [expr {[llength $drops] / 100}]]
    set percent [expr {100.0 * $worst / $supply}]
    lappend lines [format "%s %s points %d worst_drop_mv %.2f (%.2f%% of %.2f V) at %s, p99_mv %.2f" \
      $state $net [llength $points($net)] [expr {1e3 * $worst}] $percent $supply $worst_at [expr {1e3 * $percentile}]]
    if {$percent > $limit_pct} {
      lappend failed "$state $net [format %.2f $percent]%"
    }
  }
}

set channel [open $report_dir/ir.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failed] > 0} {
  flow_fail "static IR drop over $limit_pct% of the supply: [join $failed {, }]"
}
