# Stage 3: power grid

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl

load_stage 2_floorplan {SS}
source $block_dir/pdn.tcl

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    flow_fail "$net grid is not connected"
  }
}

# Signal pins out of line with the straps on their layer: a pin's column
# across a strap layer's direction (x on a vertical layer, y on a horizontal
# one) keeps 0.072 um from every strap that runs in that direction, so the
# pin's wire runs into the core between the straps.
set block [ord::get_db_block]
set clearance [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set supply_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      if {$direction eq "VERTICAL" && [$box getDY] > [$box getDX]} {
        lappend supply_spans [list [$layer getName] [$box xMin] [$box xMax]]
      } elseif {$direction eq "HORIZONTAL" && [$box getDX] > [$box getDY]} {
        lappend supply_spans [list [$layer getName] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {[llength $supply_spans] == 0} {
  flow_fail "no supply straps to hold the pins against"
}
set crowded {}
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set low [$pin_box xMin]
        set high [$pin_box xMax]
      } else {
        set low [$pin_box yMin]
        set high [$pin_box yMax]
      }
      incr pins_checked
      foreach supply $supply_spans {
        lassign $supply supply_layer span_low span_high
        if {$supply_layer eq [$layer getName] && $low < $span_high + $clearance && $high > $span_low - $clearance} {
          lappend crowded [$bterm getName]
          break
        }
      }
    }
  }
}
if {$pins_checked == 0} {
  flow_fail "no signal pins to check against the straps"
}
if {[llength $crowded] > 0} {
  flow_fail "[llength $crowded] pins in line with a strap, or closer than 0.072 um to one: [lrange $crowded 0 9]"
}
puts "pdn: $pins_checked signal pins out of line with the straps on their layers"

report_stage 3_pdn
save_stage 3_pdn
