#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh   Landing checks, one line per step
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# Landing steps cover the releases in use, 3.2 and 2.2. "superseded" runs
# the steps of releases 1.0 to 3.0 instead, in the release run.
group=${1:-landing}
logs=build/ci/$group
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-24s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf '%-24s FAIL  %5d s\n' "$name" $((SECONDS - start))
    tail -n 30 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Steps that read only sources run beside the make steps, each in a
# background job whose result is printed once all of them have ended.
background=()

step_background() {
  local name=$1
  shift
  background+=("$name")
  (
    start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      echo "pass $((SECONDS - start))" > "$logs/$name.status"
    else
      echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
    fi
  ) &
}

wait_background() {
  wait
  local name result seconds
  for name in "${background[@]}"; do
    read -r result seconds < "$logs/$name.status" || { result=FAIL; seconds=0; }
    printf '%-24s %-4s  %5d s\n' "$name" "$result" "$seconds"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 30 "$logs/$name.log" | sed 's/^/    /'
    fi
  done
  background=()
}

landing() {
  # Tools
  step tools            bash -c 'for tool in signoff verilator openroad klayout yosys; do command -v $tool || exit 1; done'

  # Model and vectors
  step model            python3 -m pytest -q -p no:cacheprovider tests

  # SRAM views, which every top's configuration names
  step sram-views       make sram-views
  step sram-views-bad   make sram-views-bad

  # Patched sources of releases 2.2 and 3.2
  step eco2-src         make eco2-src
  step eco2-model       python3 -m pytest -q -p no:cacheprovider build/eco2/src/tests
  step r3-src           make r3-src

  # Function, coverage and mutants at both levels of release 2.2, with the
  # gap of 12, and of release 3.2, at 10 ns with the gap of 15
  step_background signoff-top-eco2  signoff run signoff/xtc_top_eco2.toml  --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_top_eco2
  step_background signoff-quad-eco2 signoff run signoff/xtc_quad_eco2.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_quad_eco2
  step_background signoff-top-r32   signoff run signoff/xtc_top_r32.toml   --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_top_r32
  step_background signoff-quad-r3   signoff run signoff/xtc_quad_r3.toml   --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/ci_quad_r3

  # Release 2.2: ECO 2's metal change of release 2.1's routed partition
  # with its proof
  step r21-quad-final   make r21-quad-final
  step eco2-patch       make eco2-patch
  step eco2-equivalence make eco2-equivalence

  # Release 3.2: the partition through placement with its proof, and the
  # early sign-off of both levels
  step r3-quad-place    make r3-quad-place
  step r3-quad-equivalence make r3-quad-equivalence
  step r3-quad-floorplan make r3-quad-floorplan-check
  step r3-quad-early    make r3-quad-early
  step r32-top-early    make r32-top-early

  wait_background
}

superseded() {
  # Release 1.0: function, coverage and mutants, the partition through
  # placement and the early sign-off of both levels
  step signoff-top      signoff run signoff/xtc_top.toml  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
  step signoff-quad     signoff run signoff/xtc_quad.toml --only lock,design,bench -j 8 --out build/signoff/ci_quad
  step quad-place       make quad-place
  step quad-equivalence make quad-equivalence
  step quad-floorplan   make quad-floorplan-check
  step quad-early       make quad-early
  step quad-final       make quad-final
  step top-early        make top-early

  # Release 1.1: ECO 1's patched sources, their function, and the
  # partition's patched layout with its proof
  step eco1-src         make eco1-src
  step eco1-model       python3 -m pytest -q -p no:cacheprovider build/eco1/src/tests
  step signoff-top-eco1 signoff run signoff/xtc_top_eco1.toml  --only lock,design,bench -j 8 --out build/signoff/ci_top_eco1
  step signoff-quad-eco1 signoff run signoff/xtc_quad_eco1.toml --only lock,design,bench -j 8 --out build/signoff/ci_quad_eco1
  step eco1-quad-final  make eco1-quad-final
  step eco1-equivalence make eco1-equivalence

  # Release 2.0: configurations, and the partition in the smaller outline
  step signoff-top-r2   signoff run signoff/xtc_top_r2.toml  --only lock,design -j 8 --out build/signoff/ci_top_r2
  step signoff-quad-r2  signoff run signoff/xtc_quad_r2.toml --only lock,design -j 8 --out build/signoff/ci_quad_r2
  step r2-quad-place    make r2-quad-place
  step r2-quad-equivalence make r2-quad-equivalence
  step r2-quad-floorplan make r2-quad-floorplan-check
  step r2-quad-early    make r2-quad-early
  step r2-top-early     make r2-top-early

  # Release 2.1: configurations, and the partition's spare cells through placement
  step signoff-top-r21  signoff run signoff/xtc_top_r21.toml  --only lock,design -j 8 --out build/signoff/ci_top_r21
  step signoff-quad-r21 signoff run signoff/xtc_quad_r21.toml --only lock,design -j 8 --out build/signoff/ci_quad_r21
  step r21-quad-place   make r21-quad-place
  step r21-quad-floorplan make r21-quad-floorplan-check

  # Release 3.0's top on its own configuration
  step r3-top-early     make r3-top-early
}

case $group in
  landing)    landing ;;
  superseded) superseded ;;
  *)          echo "ci.sh: no step group $group"; exit 2 ;;
esac

echo "ci $group: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
