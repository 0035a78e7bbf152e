#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/model/gcm_pkg}

mkdir -p "$build"
if ! verilator --binary --timing -j 2 --top-module tb_gcm_pkg --Mdir "$build" \
    -F "$here/files.f" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi
"$build/Vtb_gcm_pkg" +verilator+quiet
