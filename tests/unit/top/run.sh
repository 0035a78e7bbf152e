#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/top
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
verilator --binary --timing --timescale 1ps/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
  -j 2 --top-module msrx_top_smoke_tb --Mdir "$work/obj" \
  "$root/rtl/common/msrx_pkg.sv" \
  "$root/rtl/common/msrx_sync.sv" \
  "$root/rtl/common/msrx_reset_sync.sv" \
  "$root/rtl/common/msrx_clock_gate.sv" \
  "$root/tests/unit/top/cells.vlt" -v "$cells" \
  "$root"/rtl/top/*.sv \
  "$root/tests/unit/top/msrx_channel_standin.sv" \
  "$root/tests/unit/top/msrx_top_smoke_tb.sv"
"$work/obj/Vmsrx_top_smoke_tb" +verilator+seed+${SEED:-1}
