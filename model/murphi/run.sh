#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="${MURPHI_BUILD:-$root/build/murphi}"
threads="${MURPHI_THREADS:-4}"
limit="${MURPHI_LIMIT:-2400}"
failures=0

mkdir -p "$out"
command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)" >&2; exit 1; }

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the variant must fail with
check() {
  local name="$1" model="$2" expect="$3"
  shift 3
  local source="$out/$name.m" log="$out/$name.log"

  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local constant="${setting%%=*}" value="${setting#*=}"
    grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant" >&2; exit 1; }
    sed -i "s/^\(  $constant:\) [^;]*;/\1 $value;/" "$source"
  done

  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$source"
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" --colour off >"$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states="$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc 0-9 || true)"

  local result
  if [ "$status" -eq 124 ]; then
    result="FAIL (over ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      result="FAIL (see $log)"
    fi
  elif [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
    result="pass (fails as expected)"
  else
    result="FAIL (expected: $expect)"
  fi

  printf '%-34s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
  case "$result" in FAIL*) failures=$((failures + 1)) ;; esac
}

# message model
check tracking tracking pass
check tracking_rule4_hits_only tracking "per-entry order" ORDER_EVERY_SLOT=false
check tracking_tail_held_at_command tracking "lost set" STOP_MARKER=false
check tracking_empty_index_zero tracking 'liveness property "replay can always finish" violated' ECHO_INDEX=false
check tracking_window_after_replay tracking "lost set" RESCAN_AFTER_REPLAY=false

# bank pipeline
check bitmap_bank bitmap_bank pass
check bitmap_bank_one_word bitmap_bank pass WORDS=1 BITS=2
check bitmap_bank_three_words bitmap_bank pass WORDS=3 CHECK_DRAIN=false
check bitmap_bank_early_write_back bitmap_bank "skipped read found no word" HOLD_BUFFER_FOR_SKIP=false
check bitmap_bank_unbounded_wait bitmap_bank "harvest wait bounded" BOUNDED_WAIT=false
check bitmap_bank_urgent_refused bitmap_bank "harvest wait bounded" WORDS=3 CHECK_DRAIN=false URGENT_HOLDS_EVENTS=false
check bitmap_bank_replay_first bitmap_bank "event wait bounded" REPLAY_FIRST=true

# phase controller
check phase_ctrl phase_ctrl pass
check phase_ctrl_1_3 phase_ctrl "stop at the end of a pass is lost" RELEASE_1_4=false
check phase_ctrl_1_3_clear phase_ctrl "dropped stop revived by CONTROL" RELEASE_1_4=false STOP_AT_END=false
check phase_ctrl_1_0 phase_ctrl "PHASE and track_enable disagree" RELEASE_1_4=false CONTROL_AT_END=false STOP_AT_END=false

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed" >&2
  exit 1
fi
