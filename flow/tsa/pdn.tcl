# tsa power grid: M1 and M2 rails, M5, M6 and M7 straps, fed at the bump points

source $block_dir/bumps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 takes the rows' current up from the M2 rails through single-cut via
# stacks, so a rail's drop grows with its distance to the next strap. Two more
# pairs in each 5.4 um, a third of the pitch apart, cut that drop beside busy
# cells such as the clock gates and channel registers of the spine. The pins
# on the north and south edges stay clear of them, which the grid stage checks.
foreach third {0 1 2} {
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_offset + $third * $m5_strap_pitch / 3.0}] \
    -starts_with GROUND
}

# M6 is the only horizontal strap layer, so it carries the current from the
# feed columns sideways and crosses the spine at the same pitch, since the
# front end's current has no other horizontal path to the feeds. A rail's
# pitch is 50/23 um, so that every bump row falls on a strap of its own rail
# (the other rail's rows lie 11.5 pitches away) and each feed point sits on a
# crossing of M6 and M7. The straps take half of M6 and, with their spacing,
# leave about 220 of the 656 tracks over a pair-row, of which the spine's
# buses need 180.
lassign [bump_origin $die_width $die_height] bump_x0 bump_y0
set m6_strap_width 0.544
set m6_strap_pitch 2.174
set m6_strap_spacing [expr {$m6_strap_pitch / 2.0 - $m6_strap_width}]
set m6_offset [expr {fmod($bump_y0 - $core_y0, $m6_strap_pitch)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $m6_strap_pitch}]
}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset -starts_with POWER

# M7 runs through every bump column in the same way, at 50/27 um a rail, and
# carries the current north and south from the bump rows to the ends of the
# spine. Signals use almost none of M7, so the straps take 58% of it. The
# pitch is rounded to 1 nm, which moves the strap of the farthest column by
# under 20 nm, well inside its width.
set m7_strap_width 0.544
set m7_strap_pitch 1.852
set m7_strap_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]
set m7_offset [expr {fmod($bump_x0 - $core_x0, $m7_strap_pitch)}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_strap_pitch}]
}
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros: dense M5 straps across each macro's M4 supply stripes, since the
# sixteen macros draw about half of the block's current.
set macro_m5_pitch 1.08
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}] -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply pins at the bump points alone
# The straps end at the core, so pdngen makes no pins of its own. Each point
# must fall on a crossing of an M6 and an M7 strap of its rail, and its pin is
# that crossing's square on M7.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        lappend strap_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  set layer [[ord::get_db_tech] findLayer $bump_layer]
  foreach point [bump_points $net_name $die_width $die_height] {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set crossing [dict create]
    foreach strap $strap_boxes {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict set crossing $strap_layer [list $x0 $y0 $x1 $y1]
      }
    }
    if {![dict exists $crossing M6] || ![dict exists $crossing M7]} {
      flow_fail "$net_name feed point ($point) is not on a crossing of its M6 and M7 straps"
    }
    lassign [dict get $crossing M7] x0 - x1 -
    lassign [dict get $crossing M6] - y0 - y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  set pin_count [llength [$bterm getBPins]]
  set point_count [llength [bump_points $net_name $die_width $die_height]]
  if {$pin_count != $point_count} {
    flow_fail "$net_name has $pin_count pins for $point_count feed points"
  }
  puts "pdn: $net_name fed at $point_count points"
}
