#!/bin/sh
# Builds and runs the channel smoke test in Verilator; ROUND_UNITS picks the size.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
units=${ROUND_UNITS:-4}
work=${BUILD_DIR:-$root/build}/unit/channel_$units
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module msrx_channel_tb --Mdir "$work/obj" -GROUND_UNITS="$units" \
  -v "$cells" \
  "$root/rtl/common/msrx_pkg.sv" \
  "$root/rtl/common/msrx_clock_gate.sv" \
  "$root"/rtl/macros/*.sv \
  "$root"/rtl/channel/*.sv \
  "$root/tb/msrx_tb_gcm_pkg.sv" \
  "$root/tests/unit/channel/msrx_channel_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/Vmsrx_channel_tb" +verilator+seed+${SEED:-1}
