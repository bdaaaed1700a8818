# Grid trial on a placed copy: strip the grid, build it again, save for ir.tcl
#   GRID_FROM=placed.odb BUILD_DIR=trial [GRID_SCRIPT=candidate.tcl] openroad flow/tsa/grid_trial.tcl

source [file join [file dirname [info script]] .. common.tcl]
source $block_dir/setup.tcl

require_file $::env(GRID_FROM)
read_kit_libs $power_corner
read_db $::env(GRID_FROM)
set block [ord::get_db_block]

# Old grid and supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set grid_script $block_dir/pdn.tcl
if {[info exists ::env(GRID_SCRIPT)]} {
  set grid_script $::env(GRID_SCRIPT)
}
require_file $grid_script
source $grid_script

foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    flow_fail "$net_name grid is not connected"
  }
}

# Supply pins, and the share of M6 and M7 that the grid takes over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    incr shapes [llength [$bpin getBoxes]]
  }
  puts "grid_trial: $net_name pins [llength [$bterm getBPins]], pin shapes $shapes"
}
foreach layer_name {M5 M6 M7} {
  set area 0.0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          set x0 [expr {max([$box xMin], [$core xMin])}]
          set x1 [expr {min([$box xMax], [$core xMax])}]
          set y0 [expr {max([$box yMin], [$core yMin])}]
          set y1 [expr {min([$box yMax], [$core yMax])}]
          if {$x1 > $x0 && $y1 > $y0} {
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          }
        }
      }
    }
  }
  puts [format "grid_trial: %s covers %.1f%% of the core" $layer_name [expr {100.0 * $area / $core_area}]]
}

file mkdir $build_dir
write_db $build_dir/4_place.odb
