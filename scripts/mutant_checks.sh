#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/mutant_checks
table=tests/cases/mutant_checks.txt
proof_seconds=${PROOF_SECONDS:-600}
rm -rf "$out"
mkdir -p "$out"

# MUTANT COPY
# The patched file keeps its module name for the partition bench, and takes
# the suffix _mutant beside the design copy in a miter.
make_copy() {
  local mutant=$1 work=$2
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  patch -s -p1 -d "$work" < "tests/cases/mutants/$mutant.patch" || return 1
  sed -n 's#^+++ b/rtl/\(.*\)\.sv$#\1#p' "tests/cases/mutants/$mutant.patch" | head -n 1
}

# PROOF
# Both copies start from all zeros. Signal correspondence merges the state
# that the mutant leaves alone, then PDR proves that the miter's flag never
# rises, or gives the first cycle in which it does.
#
# The cut model frees the block reductions message_next and fec_next, which
# both copies share, because their 130-input parity trees make PDR run for
# hours. A free value covers every value the trees can give, so an equal
# result holds for the whole logic. A mutant inside the trees leaves two
# copies of them, and the cut is then refused.
prove() {
  local module=$1 setting=$2 model=$3 work=$4
  local cut=""
  local inputs
  sed "s/^module $module\$/module ${module}_mutant/" "$work/rtl/$module.sv" > "$work/${module}_mutant.sv"
  if [ "$model" = cut ]; then
    cut="opt_merge -share_all
      cutpoint w:g_copy[0].g_design.unit.message_next w:g_copy[1].g_mutant.unit.message_next w:g_copy[0].g_design.unit.fec_next w:g_copy[1].g_mutant.unit.fec_next"
  fi
  if ! yosys -q -l "$work/yosys.log" -p "
      read_slang --top ${module}_miter -G $setting --single-unit rtl/fec_pkg.sv rtl/$module.sv $work/${module}_mutant.sv tests/${module}_miter.sv
      prep -top ${module}_miter
      flatten
      $cut
      opt_clean
      setundef -zero -init
      formalff -clk2ff
      techmap
      opt -fast
      aigmap
      opt_clean
      write_aiger -zinit $work/miter.aig" > /dev/null 2>&1; then
    echo "yosys failed"
    return
  fi
  yosys-abc -c "read_aiger $work/miter.aig; print_stats" > "$work/stats.log" 2>&1
  inputs=$(sed -n 's#.*i/o = *\([0-9]*\)/.*#\1#p' "$work/stats.log")
  if [ "$model" = cut ] && [ "$inputs" != 238 ]; then
    echo "cut not shared ($inputs inputs)"
    return
  fi
  timeout $((proof_seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; &get; &scorr; &put; pdr -T $proof_seconds" > "$work/abc.log" 2>&1
  if grep -q '^Property proved' "$work/abc.log"; then
    echo "equal"
  elif grep -q 'was asserted in frame' "$work/abc.log"; then
    echo "differ"
  else
    echo "undecided"
  fi
}

# PARTITION BENCH
bench() {
  local work=$1
  scripts/test_fec_phy.sh "$work/rtl" "$work/sim" > "$work/bench.log" 2>&1
  case "$(tail -n 1 "$work/bench.log")" in
    *"build failed") echo "build failed" ;;
    *"bench: failed") echo "fail" ;;
    *) grep -q '^BENCH PASS' "$work/bench.log" && echo "pass" || echo "no verdict" ;;
  esac
}

# CHECKS
passed=0
failed=0
while read -r mutant check setting model expected; do
  case "$mutant" in ""|\#*) continue ;; esac
  work="$out/$mutant.$check.${setting//=/_}.$model"
  start=$SECONDS
  if ! module=$(make_copy "$mutant" "$work"); then
    result="patch failed"
  elif [ "$check" = fec_phy_tb ]; then
    result=$(bench "$work")
  else
    result=$(prove "$module" "$setting" "$model" "$work")
  fi
  if [ "$result" = "$expected" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-13s %-11s %-14s %-6s %-9s (expected %s, %d s)\n' "$verdict" "$mutant" "$check" "$setting" "$model" "$result" "$expected" $((SECONDS - start))
done < "$table"

echo "mutant_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
