# Hand-off views of the final database. VIEW selects the view: "abstract"
# (LEF and netlist), "model" (timing model of VIEW_CORNER) or "sdc" (the
# constraints of FUNC_SDC's mode, resolved, named VIEW_MODE).

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl

set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

switch $view {
  abstract {
    load_stage final TT
    write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
    write_verilog -remove_cells [list $tap_master FILLER* DECAP*] $view_dir/$block.v
  }
  model {
    # One corner a session, because with several corners loaded the fast
    # model takes the slow clock-to-output and hides hold misses at the top.
    set corner $::env(VIEW_CORNER)
    load_stage final $corner
    require_file $build_dir/final.spef
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    set ::timing_view 1
    read_constraints
    set_propagated_clock [all_clocks]
    # The model would add the source latency to every arc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
  }
  sdc {
    load_stage final SS
    set ::clock_tree_built 1
    read_constraints
    write_sdc -no_timestamp $view_dir/$block.$::env(VIEW_MODE).sdc
  }
  default {
    flow_fail "unknown view $view"
  }
}
