#!/bin/sh
# -----------------------------------------------------------------------------
# run_defer_fails.sh  Deferral checks on faulty sequencer copies
# -----------------------------------------------------------------------------

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DEFER_FAILS_BUILD:-$root/build/rtl_defer_fails}
mkdir -p "$build"
cd "$root"
status=0

# case NAME LINES SED_SCRIPT MESSAGE...
# The copy must differ from the RTL in exactly LINES lines, and the bench
# must fail with every MESSAGE in its log.
case_run() {
  name=$1
  lines=$2
  edit=$3
  shift 3
  mkdir -p "$build/$name"
  copy=$build/$name/rrs_swap_seq.v
  sed "$edit" rtl/rrs_swap_seq.v > "$copy"
  changed=$(diff rtl/rrs_swap_seq.v "$copy" | grep -c '^<')
  if [ "$changed" -ne "$lines" ]; then
    echo "FAIL $name: edit changed $changed lines, $lines expected"
    status=1
    return
  fi
  log=$build/$name/rrs_swap_seq_tb.log
  if SWAP_SEQ_RTL=$copy WINDOW_SEQ_BUILD=$build/$name sh tb/unit/run_window_seq.sh > "$build/$name/run.log" 2>&1; then
    echo "FAIL $name: bench passed (see $log)"
    status=1
    return
  fi
  if ! grep -q '^FAIL rrs_swap_seq_tb' "$log"; then
    echo "FAIL $name: bench did not finish with its FAIL line (see $log)"
    status=1
    return
  fi
  for message in "$@"; do
    if grep -q "^ERROR.*$message" "$log"; then
      echo "PASS $name fails: $message"
    else
      echo "FAIL $name: no error '$message' (see $log)"
      status=1
    fi
  done
}

# A walker unswap no longer clears the deferral
case_run no_walker_clear 1 \
  "/end else if (from_walker) begin/,/end else begin/{/deferred <= 1'b0;/d}" \
  "deferred still high after the walker's unswap committed" \
  "waiting swap not started after the walker's one unswap"

# A deferral never gives the walker priority
case_run never_deferred 3 \
  "s/ deferred <= 1'b1;/ deferred <= 1'b0;/" \
  "deferred not raised by the deferral" \
  "walker unswap not started ahead of the waiting swap after the deferral" \
  "operation started while deferred and the walker busy"

# Only a flip clears the deferral, or only a walker without pairs
case_run no_idle_clear 1 \
  "s/if (flip || !walker_busy)/if (flip)/" \
  "deferred not cleared when walker_busy fell"
case_run no_flip_clear 1 \
  "s/if (flip || !walker_busy)/if (!walker_busy)/" \
  "deferred not cleared by the flip"

exit $status
