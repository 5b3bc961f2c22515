#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci_bad.sh   Landing steps of the releases in use, broken inputs
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# Each case runs a landing step of ci.sh on a configuration copied with one
# input broken, and passes when sign-off fails it. It needs make r3-src,
# eco2-src and r3-top-synth first.
bad=build/ci_bad
rm -rf "$bad" && mkdir -p "$bad"
cases=0
refused=0

expect_fail() {
  local name=$1
  shift
  cases=$((cases + 1))
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "ACCEPTED $name: $(tail -n 1 "$bad/$name.log")"
  elif grep -q '^SIGNOFF FAIL' "$bad/$name.log"; then
    refused=$((refused + 1))
    echo "refused $name: $(grep -E '^(FAIL|ERROR) ' "$bad/$name.log" | head -n 1 | cut -c1-200)"
  else
    echo "OTHER FAULT $name: $(tail -n 1 "$bad/$name.log" | cut -c1-200)"
  fi
}

# Early sign-off of release 3.2's top, with the crossing bound into
# ahb_hrdata written for a port that does not exist
mkdir -p "$bad/early"
sed 's/get_ports {ahb_hrdata\[\*\]}/get_ports {ahb_rdata[*]}/' constraints/xtc_top_r3_func.sdc > "$bad/early/func.sdc"
cmp -s constraints/xtc_top_r3_func.sdc "$bad/early/func.sdc" && { echo "ci_bad.sh: the SDC was not changed"; exit 1; }
sed "s#constraints/xtc_top_r3_func.sdc#$bad/early/func.sdc#" signoff/xtc_top_r32.toml > "$bad/early/xtc_top_r32.toml"
expect_fail r32-top-early signoff run "$bad/early/xtc_top_r32.toml" --early build/r3/xtc_top/1_synth.v --out "$bad/early/run"

# Function, coverage and mutants at both levels of releases 3.2 and 2.2,
# with the correction's sign bit no longer inverted
break_design() {
  local name=$1 config=$2 design=$3 source=$4
  mkdir -p "$bad/$name"
  sed 's/shifted_correction = correction ^/shifted_correction = correction |/' \
      "$source/rtl/xtc_quad_correct.sv" > "$bad/$name/xtc_quad_correct.sv"
  cmp -s "$source/rtl/xtc_quad_correct.sv" "$bad/$name/xtc_quad_correct.sv" \
      && { echo "ci_bad.sh: $source/rtl/xtc_quad_correct.sv was not changed"; exit 1; }
  sed "s#\"$source/rtl/xtc_quad_correct.sv\"#\"$bad/$name/xtc_quad_correct.sv\"#" "$design" > "$bad/$name/design.json"
  sed "s#^design *=.*#design  = \"$bad/$name/design.json\"#" "signoff/$config.toml" > "$bad/$name/$config.toml"
  expect_fail "$name" signoff run "$bad/$name/$config.toml" --only design,bench,coverage,mutants -j 4 --out "$bad/$name/run"
}

break_design signoff-top-r32  xtc_top_r32   designs/xtc_top_r3.json   build/r3/src
break_design signoff-quad-r3  xtc_quad_r3   designs/xtc_quad_r3.json  build/r3/src
break_design signoff-top-eco2 xtc_top_eco2  designs/xtc_top_eco2.json build/eco2/src
break_design signoff-quad-eco2 xtc_quad_eco2 designs/xtc_quad_eco2.json build/eco2/src

echo "ci_bad: $refused of $cases broken inputs refused"
[ "$refused" -eq "$cases" ]
