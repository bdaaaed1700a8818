#!/bin/bash
# Capture latency test of tsa, on the RTL
set -euo pipefail

exec "$(dirname "$0")/../common/rtl_sim.sh" capture_latency 300
