#!/usr/bin/env bash
# Each step runs even after a failure, so one landing shows every miss. A step that fails passes only when
# tb/pending, the one list of open items, lists its key.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
pending_keys=$(awk '!/^#/ && NF {print $1}' tb/pending)

step() {
  local key=$1
  shift
  echo "=== $key: $*"
  if "$@"; then
    echo "=== $key: pass"
    passed=$((passed + 1))
  elif grep -qx -- "$key" <<<"$pending_keys"; then
    echo "=== $key: fails, listed in tb/pending"
    passed=$((passed + 1))
  else
    echo "=== $key: FAIL"
    failed=$((failed + 1))
  fi
}

# A sign-off run fails unless all that failed is on its own pending list.
signoff_only() {
  signoff run signoff/l2p.toml -j 8 --only "$1" --out "build/signoff/ci_$2"
}

# Placed setup and hold slack at SS, from the flow's own report.
placed_slack() {
  local report=build/flow/reports/place_detail_slack.rpt
  test -s "$report" || { echo "missing $report"; return 1; }
  awk '
    /^worst slack max/ { setup = $4; seen++ }
    /^worst slack min/ { hold = $4; seen++ }
    END {
      if (seen != 2) { print "slack report unreadable"; exit 1 }
      printf "placed setup %s ps, hold %s ps\n", setup, hold
      exit !(setup >= 0 && hold >= 0)
    }' "$report"
}

# The bump lists in the sign-off configuration against those the early IR stage writes for this outline.
power_sources_current() {
  local written=build/flow/reports/power_sources.toml
  test -s "$written" || { echo "missing $written"; return 1; }
  diff <(grep '^sources\.' "$written") <(grep '^sources\.' signoff/l2p.toml) > /dev/null || {
    echo "signoff/l2p.toml [power] sources differ from $written"
    return 1
  }
  echo "power sources match the layout's bumps"
}

# One check of make netlist_checks, from the log that the target wrote.
netlist_check() {
  local log=build/netlist_checks/$2.log
  test -s "$log" || { echo "missing $log"; return 1; }
  grep -E "^(PASS|FAIL) $1:" "$log" | tail -1
  grep -q "^PASS $1:" "$log"
}

step function signoff_only lock,design,bench,coverage,mutants function
step flow make gds
step floorplan_check make check
step placed_slack placed_slack
step routed_check make check_routed
make netlist_checks > build/netlist_checks.log 2>&1
step layout_figures netlist_check layout_figures layout_figures
step netlist_scan_shift netlist_check netlist_scan_shift scan_shift
step netlist_reset_x netlist_check netlist_reset_x reset_x
step netlist_latency_rate netlist_check netlist_latency_rate netlist_figures
step early_ir make ir
step power_sources power_sources_current
step early_signoff make early
step equivalence make equivalence
step views make views
step check_views make check_views

echo "$passed passed, $failed failed"
test "$failed" -eq 0
