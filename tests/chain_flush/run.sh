#!/bin/bash
# Shift simulation through every scan chain of the tsa netlist, in Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/chain_flush
database=${CHAIN_FLUSH_DB:-$root/build/tsa/final.odb}
chain_report=${CHAIN_FLUSH_REPORT:-$root/build/tsa/reports/scan_chains.txt}
work=${CHAIN_FLUSH_WORK:-$root/build/checks/chain_flush}
kit=$root/build/kit
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "CHAIN_FLUSH FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp sed timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chain_report" ] || fail "no chain report $chain_report"
[ -f "$kit/kit.tcl" ] || fail "no derived kit in $kit (make kit)"

mkdir -p "$work"
rm -f "$work/tsa.v" "$work/lengths.txt" "$work/cells.v" "$work/tsa_chain_flush.vvp" "$work/sim.log"

# Netlist
BLOCK=tsa BUILD_DIR="$work" KIT_DIR="$kit" NUM_THREADS=1 \
  CHAIN_FLUSH_DB="$database" CHAIN_FLUSH_REPORT="$chain_report" CHAIN_FLUSH_WORK="$work" \
  openroad -no_init -no_splash -exit -threads 1 "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 5 "$work/netlist.log"; fail "netlist not written (see $work/netlist.log)"; }
grep '^chain_flush:' "$work/netlist.log" || true
[ -s "$work/tsa.v" ] && [ -s "$work/lengths.txt" ] || fail "netlist or chain lengths missing in $work"

# Cell models
# The kit models its cells only in RVT, so the LVT and SLVT names are made
# from them here. Its flops switch with no delay, so a clock that passes more
# buffers than the scan data would see the new value. Every flop and latch
# output gets 20 ps to avoid that race.
shopt -s nullglob
models=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell/empty.v")
shopt -u nullglob
[ ${#models[@]} -eq 6 ] || fail "expected the five RVT model files and empty.v in $stdcell, found ${#models[@]} files"
for flavour in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
      "${models[@]}"
done > "$work/cells.v"
delayed=$(grep -c 'buf #0.02 (QN\?, int_fwire_IQN\?)' "$work/cells.v" || true)
undelayed=$(grep -c 'buf (QN\?, int_fwire_IQN\?)' "$work/cells.v" || true)
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] || fail "flop outputs in the kit models not recognised ($delayed delayed, $undelayed left)"

# Simulation
iverilog -g2012 -I "$root/tests/common" -o "$work/tsa_chain_flush.vvp" -s tsa_chain_flush_tb \
  "$work/cells.v" "$work/tsa.v" "$root/tb/fakeram7_256x32.sv" "$here/tsa_chain_flush_tb.sv" \
  > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20; fail "netlist does not compile (see $work/compile.log)"; }

lengths=()
while read -r chain length; do
  lengths+=("+chain${chain}_length=$length")
done < "$work/lengths.txt"

start=$(date +%s)
timeout 3600 vvp -n "$work/tsa_chain_flush.vvp" "${lengths[@]}" > "$work/sim.log" 2>&1 || true
echo "shift simulation: $(( $(date +%s) - start )) s"
grep -v 'finish called' "$work/sim.log" || true

# Verdict
# Any line that the bench does not print, a warning of the simulator for
# example, fails the check as well.
unknown=$(grep -v -E -e '^chain +[0-9]+ (clk|reg_clk) +(PASS|FAIL): ' -e '^chain [0-9]+: bit ' \
  -e '^CHAIN_FLUSH (PASS|FAIL): ' -e ': \$finish called at ' "$work/sim.log" || true)
[ -z "$unknown" ] || fail "unexpected simulator output in $work/sim.log: $(head -n 1 <<< "$unknown")"
passed=$(grep -c -E '^chain +[0-9]+ (clk|reg_clk) +PASS: ' "$work/sim.log" || true)
case $(grep '^CHAIN_FLUSH ' "$work/sim.log" | tail -n 1) in
  "CHAIN_FLUSH PASS"*) [ "$passed" -eq 16 ] || fail "$passed chains passed, not 16" ;;
  "CHAIN_FLUSH FAIL"*) exit 1 ;;
  *) fail "no verdict in $work/sim.log" ;;
esac
