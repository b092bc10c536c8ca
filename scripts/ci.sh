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
  signoff run "signoff/$1.toml" -j 8 --only "$2" --out "build/signoff/ci_$3"
}

# Placed setup and hold slack at SS, from the flow's own report of the build folder given.
placed_slack() {
  local report=$1/reports/place_detail_slack.rpt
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
  local written=$1/reports/power_sources.toml
  local config=signoff/$2.toml
  test -s "$written" || { echo "missing $written"; return 1; }
  diff <(grep '^sources\.' "$written") <(grep '^sources\.' "$config") > /dev/null || {
    echo "$config [power] sources differ from $written"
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

# EIGHT BANKS
step lint scripts/lint.sh
step function signoff_only l2p lock,design,bench,coverage,mutants function
step cross_check make cross_check
step flow make gds
step floorplan_check make check
step placed_slack placed_slack build/flow
step routed_check make check_routed
make netlist_checks > build/netlist_checks.log 2>&1
step layout_figures netlist_check layout_figures layout_figures
step netlist_scan_shift netlist_check netlist_scan_shift scan_shift
step netlist_reset_x netlist_check netlist_reset_x reset_x
step netlist_latency_rate netlist_check netlist_latency_rate netlist_figures
step early_ir make ir
step power_sources power_sources_current build/flow l2p
step early_signoff make early
step equivalence make equivalence
step views make views
step check_views make check_views

# THE CHANGE
# The MAP_ERRORS change's patched copy: its function checks and cross check.
step eco_source make eco_source
step function_eco signoff run eco/l2p_eco.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco
step cross_check_eco make eco_cross_check

# FOUR BANKS
# The derivative's function checks and its flow through placement, with the checks that hold it to the plan.
step function_b4 signoff_only l2p_b4 lock,design,bench,coverage,mutants function_b4
step cross_check_b4 make cross_check LEVEL=l2p_b4
step flow_b4 make place LEVEL=l2p_b4
step floorplan_check_b4 make check LEVEL=l2p_b4
step placed_slack_b4 placed_slack build/l2p_b4
step early_ir_b4 make ir LEVEL=l2p_b4
step power_sources_b4 power_sources_current build/l2p_b4 l2p_b4
step early_signoff_b4 make early LEVEL=l2p_b4

echo "$passed passed, $failed failed"
test "$failed" -eq 0
