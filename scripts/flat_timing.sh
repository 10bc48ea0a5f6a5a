#!/usr/bin/env bash
# usage: scripts/flat_timing.sh, from the project's root
# FLAT_MODES, FLAT_CORNERS and FLAT_JOBS choose the sessions; scripts/flat_timing.tcl lists the other settings.
set -u -o pipefail

modes=${FLAT_MODES:-func shift mbist}
corners=${FLAT_CORNERS:-slow typ fast}
jobs=${FLAT_JOBS:-2}
out=${FLAT_OUT:-build/flat}
export FLAT_OUT=$out
mkdir -p "$out"

if ! command -v sta > /dev/null; then
  echo "FAIL sta is not on PATH"
  echo "FLAT TIMING FAIL"
  exit 1
fi

session() {
  local mode=$1 corner=$2
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -exit -threads 1 \
    scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
  local status=$?
  echo "$status" > "$out/${mode}_$corner.status"
  echo "$mode $corner finished in $(( SECONDS - start )) s with exit status $status"
}

# one corner per session, because sdc.tcl's port budgets mix latencies across corners
for mode in $modes; do
  for corner in $corners; do
    rm -f "$out/${mode}_$corner".{summary,status,rpt}
    session "$mode" "$corner" &
    while (( $(jobs -rp | wc -l) >= jobs )); do
      wait -n
    done
  done
done
wait

failed=0
summary=$out/summary.txt
: > "$summary"
for mode in $modes; do
  for corner in $corners; do
    name=${mode}_$corner
    status=$(cat "$out/$name.status" 2> /dev/null || echo none)
    line=$(cat "$out/$name.summary" 2> /dev/null)
    read -r _ _ verdict _ <<< "$line"
    if [[ -z $line ]]; then
      line="$mode $corner FAIL session ended without a result (exit status $status), see $out/$name.log"
      failed=1
    elif [[ $verdict == PASS && $status != 0 ]] || [[ $verdict != PASS && $status == 0 ]]; then
      line="$line FAIL exit status $status disagrees with the verdict"
      failed=1
    elif [[ $verdict != PASS ]]; then
      failed=1
    fi
    echo "$line" >> "$summary"
  done
done

if [[ -n ${FLAT_NO_SPEF:-} && ${FLAT_NO_SPEF} != 0 ]]; then
  echo "note: FLAT_NO_SPEF is set, so no parasitics were read and no figure here is a sign-off figure" >> "$summary"
fi
if (( failed )); then
  echo "FLAT TIMING FAIL" >> "$summary"
else
  echo "FLAT TIMING PASS" >> "$summary"
fi
cat "$summary"
exit $failed
