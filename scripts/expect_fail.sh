#!/usr/bin/env bash
set -u
# A bad input is shown only when the check fails with the pattern in its result line.
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
result=$(printf '%s\n' "$output" | grep '^CHECK ' | tail -1)
printf '%s\n' "${result:-$(printf '%s\n' "$output" | tail -5)}"
if [ $status -eq 0 ]; then
  echo "FAULT $name NOT SHOWN: the check passed"
  exit 1
fi
if ! printf '%s\n' "$result" | grep -q -e "$pattern"; then
  echo "FAULT $name NOT SHOWN: the check failed (exit $status) without '$pattern'"
  exit 1
fi
echo "FAULT $name shown: exit $status"
