#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

design=$1
out=$2
mkdir -p "$out"

# BENCH FILES
if ! python3 - "$design" > "$out/files.f" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))
EOF
then
  echo "FAIL cross_check: cannot read $design"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL cross_check: $design lists no bench run"
  exit 1
fi

if [ -z "${ASSERTION_FAILED:-}" ]; then
  echo "FAIL cross_check: ASSERTION_FAILED names no text for the simulator's failed assertions"
  exit 1
fi

failed=0

# RUN VERDICT
# A run passes only when the simulator exits 0 and its log holds BENCH PASS. The simulator exits 1 on
# $error and on a failed assertion, which the bench verdict does not see.
run_verdict() {
  local status=$1
  local log=$2
  if [ "$status" -ne 0 ]; then
    echo "the simulator exited with status $status, $(grep -c -- "$ASSERTION_FAILED" "$log") assertion failures," \
      "$(grep -Em1 '^BENCH (PASS|FAIL)$' "$log" || echo 'no bench verdict')"
    return 1
  fi
  if ! grep -q '^BENCH PASS$' "$log"; then
    echo "no BENCH PASS"
    return 1
  fi
  return 0
}

# The bad case prints BENCH PASS beside an assertion that fails, so it must be graded as failed on every run.
bad_run=tests/cases/cross_check_failing_assertion.sv
$SIMULATE "$bad_run" --top cross_check_failing_assertion > "$out/failing_assertion.log" 2>&1
if verdict=$(run_verdict $? "$out/failing_assertion.log"); then
  echo "FAIL cross_check: $bad_run was graded as passed"
  failed=1
else
  echo "cross_check bad case $bad_run: $verdict"
fi

# SHIFT REFUSAL ON THE POPULATION ALONE
# A copy of the RTL whose BUCKET_SHIFT refusal leaves out the count banks' pending bucket changes. The shift races of
# +test=config must then fail the count bank's assertion, so the run must exit non-zero with that assertion in its log.
bad_rtl=$out/refusal_on_population
rm -rf "$bad_rtl"
mkdir -p "$bad_rtl"
cp -r rtl "$bad_rtl/"
sed -i 's/(bucket_population == '\''0) & !bucket_change_pending;/(bucket_population == '\''0);/' "$bad_rtl/rtl/l2p_cfg.sv"
sed "s|^rtl/|$bad_rtl/rtl/|" "$out/files.f" > "$bad_rtl/files.f"
if cmp -s rtl/l2p_cfg.sv "$bad_rtl/rtl/l2p_cfg.sv"; then
  echo "FAIL cross_check: the refusal in rtl/l2p_cfg.sv was not found, so the bad copy could not be made"
  failed=1
else
  $SIMULATE -f "$bad_rtl/files.f" -I tb sim/models/*.v --top "$top" +test=config +period_ns="$period" \
    > "$bad_rtl/config.log" 2>&1
  status=$?
  fired=$(grep -c -- "l2p_count_bank.sv:[0-9]*:.*$ASSERTION_FAILED" "$bad_rtl/config.log")
  if [ "$status" -eq 0 ] || [ "$fired" -eq 0 ]; then
    echo "FAIL cross_check: +test=config on $bad_rtl exited with status $status and $fired count bank assertion failures"
    failed=1
  else
    echo "cross_check bad case $bad_rtl: +test=config exited with status $status, $fired count bank assertion failures"
  fi
fi

# SHIFT WRITE HELD BACK BY EVERY COUNT OPERATION
# A copy of the RTL whose count banks report a pending bucket change for every operation in R and W, loads of zero
# included. The races of loads of zero in +test=config must then fail on a refused write.
held_rtl=$out/held_by_every_operation
rm -rf "$held_rtl"
mkdir -p "$held_rtl"
cp -r rtl "$held_rtl/"
sed -i 's/(r_valid \& !r_query \& r_adds) | (w_valid \& w_adds)/(r_valid \& !r_query) | w_valid/' \
  "$held_rtl/rtl/l2p_count_bank.sv"
sed "s|^rtl/|$held_rtl/rtl/|" "$out/files.f" > "$held_rtl/files.f"
if cmp -s rtl/l2p_count_bank.sv "$held_rtl/rtl/l2p_count_bank.sv"; then
  echo "FAIL cross_check: the pending term in rtl/l2p_count_bank.sv was not found, so the bad copy could not be made"
  failed=1
else
  $SIMULATE -f "$held_rtl/files.f" -I tb sim/models/*.v --top "$top" +test=config +period_ns="$period" \
    > "$held_rtl/config.log" 2>&1
  status=$?
  refused=$(grep -c "^ERROR.*loaded to 0, write at .*: status 3 .*fits neither order" "$held_rtl/config.log")
  if [ "$status" -eq 0 ] || [ "$refused" -eq 0 ]; then
    echo "FAIL cross_check: +test=config on $held_rtl exited with status $status and $refused refused writes against a load of zero"
    failed=1
  else
    echo "cross_check bad case $held_rtl: +test=config exited with status $status, $refused refused writes against a load of zero"
  fi
fi

# BUCKET SHIFT WRITE AGAINST A COUNT LOAD
# Written by tests/cases/cross_check_shift_race.py. The model must take both orders of the race and refuse a
# superblock left in two buckets.
python3 tb/reference/cross_check.py tests/cases/cross_check_shift_race.trace > "$out/cross_check_shift_race.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL cross_check: tests/cases/cross_check_shift_race.trace was refused"
  failed=1
fi
python3 tb/reference/cross_check.py tests/cases/cross_check_shift_race_two_buckets.trace \
  > "$out/cross_check_shift_race_two_buckets.log" 2>&1
if [ $? -ne 1 ]; then
  echo "FAIL cross_check: tests/cases/cross_check_shift_race_two_buckets.trace was not refused"
  failed=1
fi

# BAD TRACES
# Each of these breaks the specification once, so the model must refuse it on every run of this check.
for trace in tests/cases/cross_check_relocation_corrupt.trace tests/cases/cross_check_four_banks_absent_bank_served.trace \
  tests/cases/cross_check_four_banks_identity_eight.trace; do
  python3 tb/reference/cross_check.py "$trace" > "$out/$(basename "$trace" .trace).log" 2>&1
  if [ $? -ne 1 ]; then
    echo "FAIL cross_check: $trace was not refused"
    failed=1
  fi
done

# RUNS
# The simulator writes each run's transfers with +trace, and the model replays them.
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  read -r -a words <<< "$run"
  $SIMULATE -f "$out/files.f" -I tb sim/models/*.v --top "$top" "${words[@]}" +trace +period_ns="$period" \
    > "$out/$name.log" 2>&1
  if ! verdict=$(run_verdict $? "$out/$name.log"); then
    echo "FAIL cross_check $top $run: $verdict (see $out/$name.log)"
    failed=1
    continue
  fi
  result=$(python3 tb/reference/cross_check.py "$out/$name.log" 2>&1 | tail -1)
  echo "$top $run: $result"
  case $result in
    "CROSS-CHECK PASS"*) ;;
    *) failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "CROSS-CHECK FAIL"
  exit 1
fi
echo "CROSS-CHECK PASS"
