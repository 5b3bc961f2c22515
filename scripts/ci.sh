#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh   Landing checks, one line per step
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

logs=build/ci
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

# Tools
step tools            bash -c 'for tool in signoff verilator openroad klayout yosys; do command -v $tool || exit 1; done'

# Model and vectors
step model            python3 -m pytest -q -p no:cacheprovider tests

# SRAM views bounded at ss and ff, which every top's configuration names
step sram-views       make sram-views
step sram-views-bad   make sram-views-bad

# Function
step signoff-top      signoff run signoff/xtc_top.toml  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
step signoff-quad     signoff run signoff/xtc_quad.toml --only lock,design,bench -j 8 --out build/signoff/ci_quad

# Partition through placement
step quad-place       make quad-place
step quad-equivalence make quad-equivalence
step quad-floorplan   make quad-floorplan-check
step quad-early       make quad-early

# Top constraints, against the partition's routed views
step quad-final       make quad-final
step top-early        make top-early

# ECO 1: patched sources, their function, and the partition's patched layout.
# The coverage and mutants of release 1.1's top run in the release run's
# sign-off, to leave CI's time to ECO 2's layout and proof.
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

# ECO 2: patched sources and their function at both levels with the gap of
# 12, and the metal change of release 2.1's routed partition with its proof
step eco2-src         make eco2-src
step eco2-model       python3 -m pytest -q -p no:cacheprovider build/eco2/src/tests
step signoff-top-eco2 signoff run signoff/xtc_top_eco2.toml  --only lock,design,bench -j 8 --out build/signoff/ci_top_eco2
step signoff-quad-eco2 signoff run signoff/xtc_quad_eco2.toml --only lock,design,bench -j 8 --out build/signoff/ci_quad_eco2
step r21-quad-final   make r21-quad-final
step eco2-patch       make eco2-patch
step eco2-equivalence make eco2-equivalence

# Release 3.0: patched sources and their function at both levels with the
# gap of 15 at 10 ns, and the partition through placement with its proof
step r3-src           make r3-src
step signoff-top-r3   signoff run signoff/xtc_top_r3.toml  --only lock,design,bench -j 8 --out build/signoff/ci_top_r3
step signoff-quad-r3  signoff run signoff/xtc_quad_r3.toml --only lock,design,bench -j 8 --out build/signoff/ci_quad_r3
step r3-quad-place    make r3-quad-place
step r3-quad-equivalence make r3-quad-equivalence
step r3-quad-floorplan make r3-quad-floorplan-check
step r3-quad-early    make r3-quad-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
