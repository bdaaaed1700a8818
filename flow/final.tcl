# Stage 8: fill, final database, DEF and GDS, then timing on extracted parasitics

source [file dirname [info script]]/common.tcl
source $block_dir/setup.tcl

load_stage 7_2_eco $block_corners

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires that are already there. Each gap takes fillers of its
# neighbours' threshold voltage, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement check: $message"
}
connect_supplies
report_stage final

# Database and DEF
# Both are written before extraction, which drops the router's patches.
save_stage final
set def $build_dir/final.def
write_def $def

# GDS
set gds $build_dir/final.gds
file delete -force $gds
if {![info exists ::env(PYTHON_EXE)]} {
  flow_fail "PYTHON_EXE names no Python with the klayout module"
}
if {[catch {exec $::env(PYTHON_EXE) $flow_dir/gds.py --lyt $kit_lyt --def $def --top $block \
    --out $gds --allow-empty "$kit_macro.*" {*}$kit_cell_gds 2>@1} message]} {
  flow_fail "GDS: $message"
}
puts $message
set layer_check [file join [file dirname $flow_dir] scripts check_gds_layers.py]
if {[catch {exec $::env(PYTHON_EXE) $layer_check $gds 2>@1} message]} {
  flow_fail "GDS layers: $message"
}
puts $message

# Timing on extracted parasitics
# The kit has one set of extraction rules. The SPEF is read once for each
# corner, since a single read leaves the fast corner on the wrong values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
set spef $build_dir/final.spef
write_spef $spef
foreach corner $block_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
report_corners final
set clock_report $report_dir/final.clock.txt
source [file join [file dirname $flow_dir] scripts report_clock.tcl]
report_timing_summary final
