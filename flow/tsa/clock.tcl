# tsa clock tree settings

# Tree
# The estimate of clock wires follows M5, where the router puts the trunks,
# in place of the platform's average of 51 ohm/um.
set clock_wire_layer M5
set cts_arguments {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  -sink_clustering_enable
  -sink_clustering_size 16
  -sink_clustering_max_diameter 30
  -dont_use_dummy_load
  -repair_clock_nets
}
set clock_max_wire_length 60

# Sign-off holds clock pins to 60 ps at TT. These slews come mostly from
# wires and barely improve from SS to TT, so the flow holds 50 ps at SS.
set clock_slew_target_ps 50

# Balance
# Clock gates and ungated leaf buffers of clk are moved to other taps of the
# tree until their registers lie within this distance of the mean at SS.
set balanced_clock clk
set balance_corner SS
set balance_tolerance_ps 15
set balance_delay_buffer BUFx4_ASAP7_75t_L

# Clock driver sizes, each with the next larger one, for the ECO stages
set clock_upsizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# Macro clocks
# The macros sit on clk. Each pair in one channel gets its clock from a
# buffer beside its pins, tapped where the pins see the clock this much ahead
# of the channel's registers at FF, the corner where the write hold is
# tightest.
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_buffer_ps 12
set macro_clock_lead_ps 50
set macro_clock_tolerance_ps 8
set macro_pair_distance 12.0
set lead_corner FF

# Repair after the tree
set cts_setup_margin 10
set cts_hold_margin 5
