#!/bin/bash
# Four-state reset test of tsa, on the RTL
set -euo pipefail

exec "$(dirname "$0")/../common/rtl_sim.sh" reset_x 600
