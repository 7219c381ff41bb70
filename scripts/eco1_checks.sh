#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# A copy of the patched RTL may be given in place of the ECO's own
rtl=${1:-build/fec_tile_eco1/src/rtl}
out=build/eco1_checks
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

# CHECKS
# Each counter is named by phy, its index among the phy's counters and its
# register address. The read of another address is proved for every address
# but the counter's own, and reached at an unused word and at CONTROL.
counters=(
  "corrected_symbols_0 0 1 'h011"
  "queue_drops_7 7 3 'h04B"
)
checks=(
  "prove saturated_clear"
  "reach saturated_clear access_increment=2'd0"
  "reach saturated_clear access_increment=2'd1"
  "reach saturated_clear access_increment=2'd2"
  "prove nearly_saturated_clear"
  "reach nearly_saturated_clear"
  "prove saturated_read"
  "reach saturated_read"
  "prove other_read"
  "reach other_read access_address=10'h015"
  "reach other_read access_address=10'h003"
)

# MODEL
# The solver leaves every flop free in its first step. opt_dff is not run,
# because it ties a flop with a constant input to that constant and so would
# fix the flop's first value.
build() {
  local work=$1 phy=$2 kind=$3 address=$4
  yosys -q -l "$work/yosys.log" -p "
      read_slang --top reg_block_clear_check -G PHY=$phy -G KIND=$kind -G ADDRESS=$address ${sources[*]}
      prep -top reg_block_clear_check
      flatten
      memory_map
      opt_expr
      opt_merge
      opt_muxtree
      opt_expr
      opt_clean
      write_rtlil $work/model.il" > /dev/null 2>&1
}

# SOLVER RUN
# A proof holds the case's flag in the second step from any first state.
# A reach asks for one first state in which the case arises, since a case
# that never arises would pass its proof without checking anything.
solve() {
  local work=$1 log=$2 mode=$3 name=$4
  shift 4
  local goal
  local setting
  local signal
  if [ "$mode" = prove ]; then
    goal="-prove-skip 1 -prove ${name}_kept 1"
  else
    goal="-set-at 2 ${name}_case 1"
    for setting in "$@"; do
      goal+=" -set-at 2 ${setting/=/ }"
    done
  fi
  for signal in access_read access_clear_on_read access_address access_value access_increment counter_next response_next; do
    goal+=" -show $signal"
  done

  if ! timeout $((solve_seconds + 60)) yosys -l "$log" -p "
      read_rtlil $work/model.il
      sat -seq 2 $goal -timeout $solve_seconds" > /dev/null 2>&1; then
    echo "yosys failed"
  elif grep -q '^SAT proof finished - no model found: SUCCESS!' "$log"; then
    echo "proved"
  elif grep -q '^SAT proof finished - model found: FAIL!' "$log"; then
    echo "failed"
  elif grep -q '^SAT solving finished - model found:' "$log"; then
    echo "reached"
  elif grep -q '^SAT solving finished - no model found.' "$log"; then
    echo "unreachable"
  else
    echo "undecided"
  fi
}

# ONE COUNTER
check_counter() {
  local counter=$1 phy=$2 kind=$3 address=$4
  local work="$out/$counter"
  local index=0
  local check mode name settings expected result verdict start
  mkdir -p "$work"
  if ! build "$work" "$phy" "$kind" "$address"; then
    echo "FAIL $counter model: yosys failed, see $work/yosys.log"
    return
  fi

  for check in "${checks[@]}"; do
    read -r mode name settings <<< "$check"
    index=$((index + 1))
    start=$SECONDS
    result=$(solve "$work" "$work/$index.$mode.$name.log" "$mode" "$name" $settings)
    if [ "$mode" = prove ]; then
      expected=proved
    else
      expected=reached
    fi
    if [ "$result" = "$expected" ]; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    printf '%-4s %-19s %-5s %-23s %-23s %-11s (expected %s, %d s)\n' "$verdict" "$counter" "$mode" "$name" "${settings:--}" "$result" "$expected" $((SECONDS - start))
  done
}

# The two counters run side by side, one core each
for entry in "${counters[@]}"; do
  read -r counter phy kind address <<< "$entry"
  check_counter "$counter" "$phy" "$kind" "$address" > "$out/$counter.txt" &
done
wait

for entry in "${counters[@]}"; do
  read -r counter _ <<< "$entry"
  cat "$out/$counter.txt"
done

# A counter whose run stopped early leaves too few PASS lines
passed=$(cat "$out"/*.txt | grep -c '^PASS')
failed=$(cat "$out"/*.txt | grep -c '^FAIL')
expected_passes=$((${#counters[@]} * ${#checks[@]}))
echo "eco1_checks: $passed passed, $failed failed, $expected_passes to pass"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected_passes" ]
