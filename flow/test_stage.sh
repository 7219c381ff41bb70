#!/bin/bash
set -u

# Runs flow/stage.sh on a copy stage in a scratch folder and checks when it runs again.
stage=$(cd "$(dirname "$0")" && pwd)/stage.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work" || exit 1
failures=0

# A run of the copy stage: prints ran or kept, or the exit status on an error.
copy() {
  local output
  output=$("$stage" stamps/copy copy.log "out.txt" "in.txt ${2:-}" "$1" -- cp in.txt out.txt 2>&1)
  local status=$?
  if [ $status -ne 0 ]; then
    echo "status $status"
  elif [[ $output == *"inputs unchanged"* ]]; then
    echo kept
  else
    echo ran
  fi
}

expect() {
  if [ "$2" != "$3" ]; then
    echo "FAIL $1: $2, expected $3"
    failures=$((failures + 1))
  fi
}

# CASES
echo first > in.txt
expect "fresh build" "$(copy mode=a)" ran
expect "nothing changed" "$(copy mode=a)" kept
touch -d '+1 hour' in.txt
expect "new date, same content" "$(copy mode=a)" kept
echo second > in.txt
expect "new content" "$(copy mode=a)" ran
expect "new setting" "$(copy mode=b)" ran
rm out.txt
expect "output removed" "$(copy mode=b)" ran
expect "input missing" "$(copy mode=b missing.txt)" "status 2"
echo third > in.txt
"$stage" stamps/copy copy.log "out.txt" "in.txt" "mode=b" -- false > /dev/null 2>&1
expect "failed run leaves no stamp" "$(test -e stamps/copy && echo stamp || echo none)" none
expect "after a failed run" "$(copy mode=b)" ran
expect "after a failed run, again" "$(copy mode=b)" kept

if [ $failures -gt 0 ]; then
  echo "test_stage: $failures cases failed"
  exit 1
fi
echo "test_stage: all cases passed"
