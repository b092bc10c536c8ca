#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

bad_case=tests/cases/lint_narrow_port.sv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DESIGN FILES AND MACRO MODELS
if ! command -v verilator > /dev/null; then
  echo "FAIL lint: verilator not found"
  exit 1
fi

if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/files" \
  || ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["inc"]))' > "$work/include"; then
  echo "FAIL lint: cannot read the files of design.json"
  exit 1
fi

mapfile -t files < "$work/files"
models=(sim/models/*.v)
include=()
while read -r folder; do
  [ -n "$folder" ] && include+=("-I$folder")
done < "$work/include"

for file in "${files[@]}" rtl/l2p_b4.sv "$bad_case" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL lint: $file is missing"
    exit 1
  fi
done

# LINT
# Every warning of -Wall is printed. Those on widths, selects past the end and open or missing pins stop the run.
errors=(WIDTHEXPAND WIDTHTRUNC WIDTHCONCAT WIDTHXZEXPAND SELRANGE PINMISSING PINCONNECTEMPTY PINNOCONNECT)
options=(--lint-only -Wall -Wno-fatal "${include[@]}")
for code in "${errors[@]}"; do
  options+=("-Werror-$code")
done

# A line that is neither a diagnostic, its context nor the closing report counts as not understood. The status is
# 0 for a clean run, 1 for width or pin errors alone and 2 for anything else.
lint() {
  local top=$1
  local log="$work/$top.log"
  shift
  verilator "${options[@]}" --top-module "$top" "$@" "${models[@]}" > "$log" 2>&1
  local status=$?
  local unread
  unread=$(grep -Ev '^%(Warning|Error)(-[A-Z0-9_]+)?: |^ |^- (V e r i l a t i o n|Verilator:)' "$log" | head -1)
  local other_errors
  other_errors=$(grep -E '^%Error(-[A-Z0-9_]+)?: ' "$log" | grep -Evc "^%Error-($(IFS='|'; echo "${errors[*]}")): |^%Error: Exiting due to ")
  width_errors=$(grep -Ec "^%Error-($(IFS='|'; echo "${errors[*]}")): " "$log")
  grep -E '^%(Warning|Error)' "$log"
  if [ -n "$unread" ]; then
    echo "FAIL lint $top: line not understood: $unread"
    return 2
  elif [ "$status" -ne 0 ] && [ "$width_errors" -gt 0 ] && [ "$other_errors" -eq 0 ]; then
    echo "FAIL lint $top: $width_errors width or pin errors"
    return 1
  elif [ "$status" -ne 0 ] || [ "$other_errors" -ne 0 ]; then
    echo "FAIL lint $top: verilator exited with status $status"
    return 2
  fi
  echo "PASS lint $top: no width or pin error, $(grep -Ec '^%Warning-' "$log") other warnings"
  return 0
}

failed=0

lint l2p "${files[@]}" || failed=1
lint l2p_b4 "${files[@]}" rtl/l2p_b4.sv || failed=1

# BAD CASE
# The case feeds four-bank buses into an update crossbar left at eight banks. It must fail on width errors, so that
# every run shows that the check still catches the mismatch it is for.
lint lint_narrow_port "${files[@]}" "$bad_case" > "$work/bad_case.out"
status=$?
if [ "$status" -eq 1 ]; then
  grep -m1 "^%Error-" "$work/bad_case.out"
  echo "PASS lint bad case: $bad_case fails on $width_errors width or pin errors"
else
  cat "$work/bad_case.out"
  echo "FAIL lint bad case: $bad_case was to fail on width or pin errors alone"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "LINT FAIL"
  exit 1
fi
echo "LINT PASS"
