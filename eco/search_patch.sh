#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Patch search with proof: each round's patched base is compared with the patched synthesis, and the witnesses of
# any difference become patterns of the next round. A round costs a search and a comparison of some minutes.
base=$1
patched=$2
out=$3
shift 3
rounds=${PATCH_ROUNDS:-8}
if [ -z "${COMPARE_NETLISTS:-}" ]; then
  echo "FAIL search_patch: COMPARE_NETLISTS names no netlist comparison"
  exit 1
fi
mkdir -p "$out"
# Witnesses of an earlier search on these netlists are kept, so a new search starts where that one ended.
mkdir -p "$out/witnesses"
for report in "$out"/round_*/compare/report.json; do
  [ -f "$report" ] && cp "$report" "$out/witnesses/$(date +%s%N).json"
done
witnesses=()
for report in "$out"/witnesses/*.json; do
  [ -f "$report" ] && witnesses+=(--witness "$report")
done

for round in $(seq 1 "$rounds"); do
  folder=$out/round_$round
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 eco/find_patch.py --base "$base" --patched "$patched" "${witnesses[@]}" "$@" \
      --save-patterns "$folder/patterns.json" --netlist "$folder/patched_base.v" --out "$folder/patch.json" \
      > "$folder/search.log" 2>&1; then
    tail -5 "$folder/search.log"
    echo "FAIL search_patch: the search stopped in round $round"
    exit 1
  fi
  grep -E 'cuts,|sink .* takes' "$folder/search.log"
  $COMPARE_NETLISTS "$folder/compare" "$patched" "$folder/patched_base.v"
  status=$?
  if [ $status -eq 0 ]; then
    cp "$folder/patch.json" "$out/patch.json"
    cp "$folder/patched_base.v" "$out/patched_base.v"
    cp "$folder/patterns.json" "$out/patterns.json"
    echo "PASS search_patch: the patched base equals the patched synthesis after $round rounds"
    exit 0
  fi
  if [ $status -ne 1 ]; then
    echo "FAIL search_patch: the comparison gave no answer in round $round"
    exit 1
  fi
  cp "$folder/compare/report.json" "$out/witnesses/round_$round.json"
  witnesses+=(--witness "$out/witnesses/round_$round.json")
done
echo "FAIL search_patch: the patched base still differs after $rounds rounds"
exit 1
