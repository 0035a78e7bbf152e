#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/aes
mkdir -p "$work"
verilator --binary --timing -Wall \
  --top-module msrx_aes_unit_tb --Mdir "$work/obj" \
  "$root/rtl/channel/msrx_aes_sbox.sv" \
  "$root/rtl/channel/msrx_aes_mixcolumns.sv" \
  "$root/rtl/channel/msrx_aes_unit.sv" \
  "$root/tests/unit/aes/msrx_aes_unit_tb.sv"
"$work/obj/Vmsrx_aes_unit_tb" +verilator+seed+${SEED:-1}
