# Netlist and chain lengths for the shift simulation, from one database

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common.tcl

set database $::env(CHAIN_FLUSH_DB)
set chain_report $::env(CHAIN_FLUSH_REPORT)
set work_dir $::env(CHAIN_FLUSH_WORK)
set chain_count 16
require_file $database
require_file $chain_report

read_kit_libs SS
read_db $database
set block [ord::get_db_block]

# Chain order from the stitching report
set expected_position [dict create]
set chain_flops [dict create]
set channel [open $chain_report r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
    flow_fail "$chain_report line $line_number is not 'chain position instance': $line"
  }
  if {$chain >= $chain_count} {
    flow_fail "$chain_report line $line_number names chain $chain"
  }
  set next [expr {[dict exists $expected_position $chain] ? [dict get $expected_position $chain] : 0}]
  if {$position != $next} {
    flow_fail "$chain_report line $line_number puts $name at position $position of chain $chain, expected $next"
  }
  dict set expected_position $chain [expr {$position + 1}]
  dict lappend chain_flops $chain $name
}
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chain_flops $chain]} {
    flow_fail "$chain_report has no flop on chain $chain"
  }
}

# The report must describe this database: every scan flop once, by name.
set scan_flop_named [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flop_named [string map {\\ {}} [$inst getName]] $inst
  }
}
set reported 0
dict for {chain names} $chain_flops {
  foreach name $names {
    if {![dict exists $scan_flop_named $name]} {
      flow_fail "chain $chain lists $name, which is no scan flop of $database"
    }
    incr reported
  }
}
if {$reported != [dict size $scan_flop_named]} {
  flow_fail "$chain_report lists $reported flops, $database has [dict size $scan_flop_named] scan flops"
}

proc scan_input_of {chain position} {
  set names [dict get $::chain_flops $chain]
  if {$position < 0 || $position >= [llength $names]} {
    flow_fail "chain $chain has no position $position"
  }
  return [[dict get $::scan_flop_named [lindex $names $position]] findITerm SI]
}

# Broken link on request
# CHAIN_FLUSH_BREAK changes only the netlist written here, so that we can see
# the simulation fail: "swap A B P" exchanges the scan inputs of the flops at
# position P of chains A and B, and "cut A P" leaves that scan input open.
set break_request [expr {[info exists ::env(CHAIN_FLUSH_BREAK)] ? $::env(CHAIN_FLUSH_BREAK) : ""}]
if {[regexp {^swap ([0-9]+) ([0-9]+) ([0-9]+)$} $break_request -> first second position]} {
  set first_input [scan_input_of $first $position]
  set second_input [scan_input_of $second $position]
  set first_net [$first_input getNet]
  set second_net [$second_input getNet]
  $first_input disconnect
  $second_input disconnect
  $first_input connect $second_net
  $second_input connect $first_net
  puts "chain_flush: broken link, scan inputs of position $position swapped between chains $first and $second"
} elseif {[regexp {^cut ([0-9]+) ([0-9]+)$} $break_request -> chain position]} {
  [scan_input_of $chain $position] disconnect
  puts "chain_flush: broken link, scan input of chain $chain position $position cut"
} elseif {$break_request ne ""} {
  flow_fail "CHAIN_FLUSH_BREAK '$break_request' is neither 'swap A B P' nor 'cut A P'"
}

write_verilog $work_dir/tsa.v

set channel [open $work_dir/lengths.txt w]
dict for {chain names} $chain_flops {
  puts $channel "$chain [llength $names]"
}
close $channel
puts "chain_flush: $reported scan flops in $chain_count chains from $database"
