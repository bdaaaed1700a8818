# Flow library shared by every stage script

set flow_dir [file dirname [file normalize [info script]]]
set block $::env(BLOCK)
set block_dir $flow_dir/$block
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(KIT_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)

# The kit's SIMPLE libraries carry timing groups on outputs
suppress_message STA 1212

# A stage stops at the first error, so nothing half-built is ever saved
proc flow_fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    flow_fail "missing file $path"
  }
}

# Kit views

proc read_kit_lefs {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  read_lef $::kit_macro_lef
}

# Corners are named as the Liberty files end (SS, TT, FF), as signoff names them.
proc read_kit_libs {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt {LVT SLVT} {
      foreach lib $::kit_libs($corner,$vt) {
        read_liberty {*}$corner_args $lib
      }
    }
    read_liberty {*}$corner_args $::kit_macro_lib
  }
}

proc load_netlist {netlist corners} {
  require_file $netlist
  read_kit_lefs
  read_kit_libs $corners
  read_verilog $netlist
  link_design $::block
}

proc load_stage {name corners} {
  set odb $::build_dir/$name.odb
  require_file $odb
  read_kit_libs $corners
  read_db $odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# Constraints and parasitics

proc read_constraints {} {
  require_file $::env(FUNC_SDC)
  read_sdc $::env(FUNC_SDC)
  source $::kit_set_rc
}

proc set_routing_setup {} {
  set ::env(MIN_ROUTING_LAYER) $::block_min_layer
  set ::env(MAX_ROUTING_LAYER) $::block_max_layer
  set ::env(MIN_CLK_ROUTING_LAYER) $::block_min_clock_layer
  source $::kit_fastroute
}

# Every supply pin on its net, new buffers included
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$iterm getName]
      }
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}

# No endpoint without a constraint, but for pins that a later step connects
proc check_constraints {name {later_pins {}}} {
  set path $::report_dir/$name.check_setup.txt
  tee -file $path -quiet {check_setup -verbose}
  set problems {}
  set waived 0
  foreach line [split [exec cat $path] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      set later 0
      foreach pattern $later_pins {
        if {[string match $pattern $pin]} {
          set later 1
        }
      }
      if {$later} {
        incr waived
      } else {
        lappend problems $pin
      }
    } elseif {[regexp {There (is|are) [0-9]+} $line] && ![string match *unconstrained* $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    flow_fail "check_setup: [llength $problems] problems, first [lrange $problems 0 4] (see $path)"
  }
  if {$waived > 0} {
    puts "check_setup: $waived unconstrained pins wait for a later step ($later_pins)"
  }
}

# Violations in a detailed-route report, and signal nets left without wires
proc routing_misses {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return [list $violations $unrouted]
}

# ECO edits and routes

# Extraction of a saved database in a session of its own, read at every corner
proc read_extraction {odb name} {
  set spef $::build_dir/$name.spef
  if {[catch {exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
      -threads $::env(NUM_THREADS) -log $::build_dir/logs/$name.log $::flow_dir/extract.tcl >@ stdout 2>@ stderr} message]} {
    flow_fail "extraction of $odb: $message"
  }
  require_file $spef
  foreach corner $::block_corners {
    read_spef -corner $corner $spef
  }
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that are new or have another master than in masters_before, and
# their signal nets
proc changed_cells {masters_before} {
  set cells {}
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend cells $inst
      set nets [dict merge $nets [signal_nets $inst]]
    }
  }
  return [list $cells $nets]
}

proc signal_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Legalizes the given cells alone. The rest are locked in their places.
proc legalize_changes {cells} {
  set block [ord::get_db_block]
  set kept_status [dict create]
  foreach inst [$block getInsts] {
    if {$inst ni $cells} {
      dict set kept_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $kept_status {
    [$block findInst $name] setPlacementStatus $status
  }
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement check: $message"
  }
}

# Detailed route of an ECO's changed nets, which writes the stage's database.
# Each attempt runs in a session of its own (route_eco.tcl) on the database
# saved here, because a second detailed_route in one session reuses the
# router's state from the first. The first pass of an incremental route also
# re-enters every routed net, and it stops with DRT-1231 where an untouched
# net's wire meets a pin whose access points lie beyond the edge of that
# pass's routing window. Such nets lose their wires and the route is tried
# again. Should that not converge, every signal wire is routed again from its
# guides in a session of its own. The caller must not save the stage after
# this, since its own copy of the database is left unrouted.
set eco_route_attempts 4
proc route_changes {nets stage} {
  set block [ord::get_db_block]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted_db $::build_dir/$stage.unrouted.odb
  set forced [expr {[info exists ::env(ECO_FORCE_REROUTE)] && $::env(ECO_FORCE_REROUTE)}]
  for {set attempt 1} {!$forced && $attempt <= $::eco_route_attempts} {incr attempt} {
    write_db $unrouted_db
    set log $::build_dir/logs/$stage.route_$attempt.log
    if {[route_session $unrouted_db $stage changed $log]} {
      puts "eco route: $stage routed its [dict size $nets] changed nets in attempt $attempt"
      return
    }
    set cleared 0
    foreach pin_name [access_point_pins $log] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "DRT-1231 names $pin_name, which has no net in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        puts "eco route: DRT-1231 on $pin_name, so net [$net getName] is routed again from its guides"
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$cleared == 0} {
      break
    }
  }
  if {$forced} {
    write_db $unrouted_db
  }
  puts "eco route: $stage routes every signal wire again"
  if {![route_session $unrouted_db $stage all $::build_dir/logs/$stage.reroute.log]} {
    flow_fail "$stage: the full reroute failed too (see $::build_dir/logs/$stage.reroute.log)"
  }
}

proc route_session {db stage scope log} {
  set output $::build_dir/$stage.odb
  file delete -force $output
  set failed [catch {exec env ROUTE_DB=$db ROUTE_OUT=$output ROUTE_SCOPE=$scope \
    ROUTE_DRC=$::report_dir/$stage.drc.rpt openroad -no_init -no_splash -exit \
    -threads $::env(NUM_THREADS) -log $log $::flow_dir/route_eco.tcl >@ stdout 2>@ stderr} message]
  if {$failed} {
    puts "eco route: $scope route of $stage stopped: $message"
    file delete -force $output
    return 0
  }
  require_file $output
  return 1
}

# Pins named by DRT-1231 in a route log
proc access_point_pins {log} {
  set pins {}
  if {[file exists $log]} {
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Reports

proc cell_counts {} {
  set counts [dict create cells 0 area 0.0 flops 0 slvt 0 taps 0 fill 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + $area}]
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc report_stage {name} {
  set counts [cell_counts]
  set channel [open $::report_dir/$name.txt w]
  puts $channel "stage $name"
  puts $channel [format "cells %d (without tap, fill and macros)" [dict get $counts cells]]
  puts $channel [format "cell_area_um2 %.1f" [dict get $counts area]]
  puts $channel [format "flops %d" [dict get $counts flops]]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  puts $channel [format "taps %d" [dict get $counts taps]]
  puts $channel [format "macros %d" [dict get $counts macros]]
  puts $channel [format "utilization_pct %.1f" [core_utilization]]
  close $channel
  puts [exec cat $::report_dir/$name.txt]
}

# Worst and total negative slack of each corner, in ps. Returns the corners
# below the floors, where floors are given.
proc report_corners {name {setup_floor_ps {}} {hold_floor_ps {}}} {
  set path $::report_dir/$name.corners.txt
  set channel [open $path w]
  set late {}
  foreach corner $::block_corners {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $channel [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      $setup_wns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      $hold_wns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    if {$setup_floor_ps ne "" && ($setup_wns < $setup_floor_ps || $hold_wns < $hold_floor_ps)} {
      lappend late $corner
    }
  }
  close $channel
  puts [exec cat $path]
  return $late
}

proc report_timing_summary {name} {
  set path $::report_dir/$name.timing.txt
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_checks -path_delay max -format full_clock_expanded -digits 1 >> $path
  report_checks -path_delay max -group_path_count 3 -digits 1 >> $path
  puts [exec head -3 $path]
}
