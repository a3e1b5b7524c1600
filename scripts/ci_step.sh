#!/usr/bin/env bash
# CI step

set -uo pipefail

verdict=""
if [ "${1:-}" = "--verdict" ]; then
  verdict=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: ci_step.sh [--verdict WORD] NAME COMMAND..." >&2
  exit 2
fi
name=$1
shift

folder=${CI_DIR:-build/ci}
mkdir -p "$folder/logs" "$folder/steps"
log=$folder/logs/$name.log
status=$folder/steps/$name
rm -f "$status"

# Run the command into its own log
echo "ci: $name: $*"
start=$(date +%s)
"$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# Judge the exit code, and the verdict line where one is asked for
reason=""
if [ "$code" -ne 0 ]; then
  reason="exit $code"
elif [ -n "$verdict" ] && ! tail -n 1 "$log" | grep -q "^SIGNOFF $verdict"; then
  reason="verdict is not $verdict"
fi

# Print the result and the end of the log in one write, so that steps
# running side by side do not interleave their lines
if [ -z "$reason" ]; then
  echo "passed $seconds" > "$status"
  printf 'ci: %s passed in %s s\n%s\n' "$name" "$seconds" "$(tail -n 1 "$log" | cut -c 1-160 | sed 's/^/    /')"
  exit 0
fi

echo "failed $seconds $reason" > "$status"
printf 'ci: %s FAILED in %s s (%s), end of %s:\n%s\n' "$name" "$seconds" "$reason" "$log" "$(tail -n 30 "$log" | sed 's/^/    /')"
exit 1
