#!/bin/bash
# Builds and runs one RTL test of tsa in Icarus Verilog: rtl_sim.sh NAME SECONDS
set -euo pipefail

name=$1
seconds=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
common=$root/tests/common
rtl_root=$(cd "${RTL_ROOT:-$root}" && pwd)
work=$root/build/checks/$name
verdict=${name^^}
mkdir -p "$work"

# RTL_ROOT may name a copy of the sources, so the test can be run on a changed RTL.
rtl_files=$("${PYTHON:-python3}" -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name)
' "$root/design.json" "$rtl_root")

iverilog -g2012 -I "$common" -o "$work/tsa_$name.vvp" -s "tsa_${name}_tb" \
  $rtl_files "$root/tb/fakeram7_256x32.sv" "$common/ICGx1_ASAP7_75t_L.sv" "$root/tests/$name/tsa_${name}_tb.sv"

timeout "$seconds" vvp -n "$work/tsa_$name.vvp" > "$work/sim.log" 2>&1 || true
cat "$work/sim.log"
if ! grep "^$verdict " "$work/sim.log" | tail -n 1 | grep -q "^$verdict PASS"; then
  echo "$name: no pass verdict in $work/sim.log" >&2
  exit 1
fi
