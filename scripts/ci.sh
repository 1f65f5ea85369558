#!/usr/bin/env bash
# the landing checks, in order; every step runs, and any failure fails the job
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/ci
mkdir -p "$out" build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -h -e '^SIGNOFF ' -e '^\(PASS\|FAIL\|OPEN\)  ' "$log" | sed 's/^/    /' || true
}

# model and cases
step model make model-check

# sign-off: lock, design, bench and mutants
step signoff-top signoff run signoff/ebsd_hough.toml --only lock,design,bench,coverage,mutants,faults --out "$out/ebsd_hough"

# the register port under a reset of one side alone (the faults check above
# plants the shared-reset bridge, on which this bench fails)
step bridge-resets make bridge-resets
step signoff-part signoff run signoff/hough_part.toml --only lock,design,bench,coverage --out "$out/hough_part"

# partition at LANES 2 and 3
step lanes make lanes

# partition through global placement, then its constraints and floorplan
step flow-part make ci-flow
step early-part signoff run signoff/hough_part.toml --early build/hough_part/results/ihp-sg13g2/hough_part/base/3_3_place_gp.odb --out "$out/hough_part.early"
step floorplan-part make ci-check-floorplan
step floorplan-fault make ci-check-floorplan-fails
step floorplan-ties-fault make ci-check-ties-fails

# top synthesis and its constraints
step synth-top make ebsd_hough-synth-ci
step early-top signoff run signoff/ebsd_hough.toml --early build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/ci/1_2_yosys.v --out "$out/ebsd_hough.early"

# four-state reset simulation of the partition's RTL in the top's netlist,
# so that the RTL stays readable by Icarus
step reset-xsim-rtl make reset-xsim-rtl CHECKS_TOP=build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/ci CHECKS_BUILD=build/ci/checks

# the kit's main and extra rules along the macros' edges must fail on two
# banks abutted at their north edges
step macro-edges-fault make macro-edges-fails CHECKS_BUILD=build/ci/checks

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
