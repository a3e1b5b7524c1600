#!/usr/bin/env bash
# CI summary

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: ci_summary.sh FOLDER WALL_SECONDS STEP..." >&2
  exit 2
fi
folder=$1
wall=$2
shift 2

passed=0
failed=0
echo
printf 'ci: %-12s %-8s %8s\n' step result seconds
for name in "$@"; do
  result="not run"
  seconds="-"
  if [ -f "$folder/steps/$name" ]; then
    read -r result seconds _ < "$folder/steps/$name"
  fi
  if [ "$result" = "passed" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf 'ci: %-12s %-8s %8s\n' "$name" "$result" "$seconds"
done
echo "ci: wall time $wall s"
echo "ci: $passed passed, $failed failed"

[ "$failed" -eq 0 ]
