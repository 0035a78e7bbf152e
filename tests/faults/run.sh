#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD_DIR:-build}/faults
mkdir -p "$work"
work=$(cd "$work" && pwd)
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

# FAULTS AND THEIR RUNS
runs="records_in_range stall
verdict_credits_in_range verdicts
queued_frame_live stall
verdict_in_bound verdicts
no_push_when_full stall
no_pop_when_empty verdicts
credits_in_range verdicts
held_block_used verdicts
closing_matches verdicts
ending_predicted verdicts
queue_not_overrun stall
one_result_a_cycle verdicts
no_buffer_overrun verdicts
room_matches_places verdicts
completion_in_bound minsize"

# SOURCES
# Every build starts from one copy of the design and the testbench, so that edits made
# while the builds run reach none of them.
design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/msrx_top.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/msrx_top.json"))["bench"]["files"]))')
rm -rf "$work/source"
mkdir -p "$work/source"
cp -r rtl "$work/source/"
for file in $bench; do
  mkdir -p "$work/source/$(dirname "$file")"
  cp "$file" "$work/source/$file"
done

prepare() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$work/source/." "$1/"
}

# The C++ is compiled without optimization, which takes a build from about 95 s to 40 s,
# while the longest run used here stays under 20 s.
build() {
  (cd "$1" && verilator --binary --timing --assert -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module msrx_tb --Mdir obj -v "$cells" rtl/macros/*.sv $design $bench) \
    < /dev/null > "$1/build.log" 2>&1
}

run() {
  (cd "$1" && timeout 600 obj/Vmsrx_tb +test="$2") < /dev/null > "$1/run_$2.log" 2>&1
}

# UNCHANGED DESIGN
control=$work/control
prepare "$control"
if build "$control"; then
  for test in $(echo "$runs" | awk '{print $2}' | sort -u); do
    if run "$control" "$test" && grep -q '^BENCH PASS' "$control/run_$test.log" \
       && ! grep -q 'Assertion failed' "$control/run_$test.log"; then
      echo "CONTROL $test passed"
    else
      echo "CONTROL $test FAILED"
      status=1
    fi
  done
else
  tail -20 "$control/build.log"
  echo "CONTROL build FAILED"
  status=1
fi

# PLANTED FAULTS
while read -r name test; do
  dir=$work/$name
  prepare "$dir"
  if ! patch -d "$dir" -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
       < "tests/faults/$name.patch"; then
    echo "$name: patch does not apply"
    echo "FAULT $name MISSED"
    status=1
    continue
  fi
  if ! build "$dir"; then
    tail -20 "$dir/build.log"
    echo "$name: build failed"
    echo "FAULT $name MISSED"
    status=1
    continue
  fi

  # A run that fails only on another check does not count. A check of the testbench names
  # itself at the start of its error line.
  run "$dir" "$test"
  result=$?
  log=$dir/run_$test.log
  if { [ $result -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; } \
     && grep -q -e "Assertion failed in [A-Za-z0-9_.]*\.$name:" -e "^ERROR \[[^]]*\] $name:" "$log"; then
    echo "FAULT $name fired"
  else
    echo "FAULT $name MISSED"
    status=1
  fi
done <<END
$runs
END

exit $status
