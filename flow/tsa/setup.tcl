# tsa block settings

set block_corners {SS FF}
set power_corner TT

# Routing layers
set block_min_layer M2
set block_max_layer M7
set block_min_clock_layer M4

# Cells the flow never picks
# DFFHQx4 has no scan twin and the other flops no ASAP7 scan version, so
# only DFFHQNx1 to DFFHQNx3 are left for mapping.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHLx* DLLx* DFFHQNV* DFFHQNH*
}
# Resizing keeps the scan flops
set placement_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHLx* DLLx*}

# Outline
# Frozen with the RTL. The specification derives it from 48% starting
# utilization in a die of 1:1.5.
set core_margin_x 0.864
set core_margin_y 2.16
set core_width 175.878
set core_height 262.170

# Macros
set macro_master fakeram7_256x32
# OpenDB keeps the netlist's escapes, as in g_slice\[3\].u_sram_odd.u_macro
set macro_name_pattern {^g_slice\\?\[([0-9]+)\\?\]\.u_sram_(even|odd)\.u_macro$}
set macro_count 16
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 1.08
set pair_channel 8.0
set pair_row_gap_min 2.16
set spine_west_fraction 0.25

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# M5 straps, shared by the grid and the north and south pins
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.5

# Placement
set place_density 0.62

# Hold after routing
# Repaired to the margin on each routed extraction, and held to the floor at
# the end, which leaves room for the spread between runs and for the few
# picoseconds by which the chip's flat timing reads worse than the block
set eco_hold_margin_ps 10
set eco_hold_floor_ps 6
