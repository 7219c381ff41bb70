#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A copy of the patched RTL may be given in place of the ECO's own
rtl=${1:-build/fec_tile_eco1/src/rtl}
out=build/eco1_checks
parallel_jobs=4
solve_seconds=60
rm -rf "$out"
mkdir -p "$out"

sources=(
  "$rtl/fec_pkg.sv"
  "$rtl/sync_cell.sv"
  "$rtl/reset_sync.sv"
  "$rtl/reg_block.sv"
  tests/reg_block_clear_check.sv
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "eco1_checks: missing $file"; exit 1; }
done

# COUNTERS
# Addresses are taken from the register map, and the largest increments from
# the block's COUNTER INCREMENTS. Corrected symbols and queue drops come from
# two-bit ports, so the block can add 3 to them.
phys=8
kinds=(corrected_codewords corrected_symbols uncorrectable_codewords queue_drops lock_losses)
largest_increments=(1 3 2 3 1)

# CHECKS
# A case is reached with every increment of its kind, and each larger increment
# must stay unreachable, so a wrong range above fails either way. The read of
# another address is proved for every address but the counter's own, and
# reached at an unused word and at CONTROL.
checks_for() {
  local largest=$1
  local name address value
  for name in clear read saturated_clear saturated_read; do
    echo "prove $name"
    for ((value = 0; value <= largest; value++)); do
      echo "reach $name access_increment=2'd$value"
    done
  done

  if [ "$largest" -ge 2 ]; then
    echo "prove nearly_saturated_clear"
    echo "reach nearly_saturated_clear"
  fi

  echo "prove other_read"
  for address in "10'h015" "10'h003"; do
    for ((value = 0; value <= largest; value++)); do
      echo "reach other_read access_address=$address access_increment=2'd$value"
    done
  done

  for ((value = largest + 1; value <= 3; value++)); do
    echo "never clear access_increment=2'd$value"
  done
}

# MODEL
# The solver leaves every flop free in its first step. opt_dff is not run,
# because it ties a flop with a constant input to that constant and so would
# fix the flop's first value.
# The other phys' counters are deleted, which leaves each a free value in every
# step, because sat imports the whole block in every step and they took two
# thirds of its time. No case sees them, and each is checked in its own phy's
# model.
build() {
  local work=$1 phy=$2 kind=$3 address=$4
  local other_counters=""
  local p
  for ((p = 0; p < phys; p++)); do
    [ "$p" -ne "$phy" ] && other_counters+=" c:*unit.counter?$p?*"
  done

  yosys -q -l "$work/yosys.log" -p "
      read_slang --top reg_block_clear_check -G PHY=$phy -G KIND=$kind -G ADDRESS=$address ${sources[*]}
      prep -top reg_block_clear_check
      flatten
      memory_map
      select -assert-count $((phys - 1)) $other_counters
      delete $other_counters
      opt_expr
      opt_merge
      opt_muxtree
      opt_expr
      opt_clean
      write_rtlil $work/model.il" > /dev/null 2>&1
}

# SOLVER RUN
# A proof holds the case's flag in the second step from any first state.
# A reach asks for a run in which the case arises, since a case that never
# arises would pass its proof without checking anything. A reach runs one step
# longer, so that the increment register holds a value made by the block's own
# logic and not any two-bit value of a free first state.
solve() {
  local work=$1 log=$2 mode=$3 name=$4
  shift 4
  local goal
  local setting
  local signal
  if [ "$mode" = prove ]; then
    goal="-seq 2 -prove-skip 1 -prove ${name}_kept 1"
  else
    goal="-seq 3 -set-at 3 ${name}_case 1"
    for setting in "$@"; do
      goal+=" -set-at 3 ${setting/=/ }"
    done
  fi
  for signal in access_read access_clear_on_read access_address access_value access_increment counter_next response_next; do
    goal+=" -show $signal"
  done

  if ! timeout $((solve_seconds + 60)) yosys -l "$log" -p "
      read_rtlil $work/model.il
      sat $goal -timeout $solve_seconds" > /dev/null 2>&1; then
    echo "yosys failed"
  elif grep -qFx 'SAT proof finished - no model found: SUCCESS!' "$log"; then
    echo "proved"
  elif grep -qFx 'SAT proof finished - model found: FAIL!' "$log"; then
    echo "failed"
  elif grep -qFx 'SAT solving finished - model found:' "$log"; then
    echo "reached"
  elif grep -qFx 'SAT solving finished - no model found.' "$log"; then
    echo "unreachable"
  else
    echo "undecided"
  fi
}

# ONE COUNTER
check_counter() {
  local counter=$1 phy=$2 kind=$3 address=$4 largest=$5
  local work="$out/$counter"
  local index=0
  local mode name settings expected result verdict start
  mkdir -p "$work"
  if ! build "$work" "$phy" "$kind" "$address"; then
    echo "FAIL $counter model: yosys failed, see $work/yosys.log"
    return
  fi

  while read -r mode name settings; do
    index=$((index + 1))
    start=$SECONDS
    result=$(solve "$work" "$work/$index.$mode.$name.log" "$mode" "$name" $settings)
    case $mode in
      prove) expected=proved ;;
      reach) expected=reached ;;
      never) expected=unreachable ;;
    esac
    if [ "$result" = "$expected" ]; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    printf '%-4s %-25s %-5s %-22s %-44s %-11s (expected %s, %d s)\n' "$verdict" "$counter" "$mode" "$name" "${settings:--}" "$result" "$expected" $((SECONDS - start))
  done < <(checks_for "$largest")
}

# ALL COUNTERS
# The counters run four at a time, one core each
counters=()
declare -A expected_passes
for ((phy = 0; phy < phys; phy++)); do
  for kind in "${!kinds[@]}"; do
    counter=${kinds[$kind]}_$phy
    address=$(printf "'h%03X" $((0x010 + 8 * phy + kind)))
    largest=${largest_increments[$kind]}
    counters+=("$counter")
    expected_passes[$counter]=$(checks_for "$largest" | wc -l)
    while [ "$(jobs -rp | wc -l)" -ge "$parallel_jobs" ]; do
      wait -n
    done
    check_counter "$counter" "$phy" "$kind" "$address" "$largest" > "$out/$counter.txt" &
  done
done
wait

# A counter whose run stopped early leaves too few PASS lines
status=0
total_passed=0
total_expected=0
for counter in "${counters[@]}"; do
  if [ ! -f "$out/$counter.txt" ]; then
    echo "FAIL $counter: no results"
    status=1
    continue
  fi
  cat "$out/$counter.txt"
  passed=$(grep -c '^PASS' "$out/$counter.txt")
  failed=$(grep -c -v '^PASS' "$out/$counter.txt")
  total_passed=$((total_passed + passed))
  total_expected=$((total_expected + expected_passes[$counter]))
  if [ "$failed" -ne 0 ] || [ "$passed" -ne "${expected_passes[$counter]}" ]; then
    echo "FAIL $counter: $passed of ${expected_passes[$counter]} passed"
    status=1
  fi
done

echo "eco1_checks: $total_passed passed of $total_expected, ${#counters[@]} counters"
[ "$status" -eq 0 ] && [ "$total_passed" -eq "$total_expected" ]
