#!/usr/bin/env bash
# Runs a check on an input that it must reject: passes only when the check fails.
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "expected a failure, but the check passed: $*"
  exit 1
fi
echo "failed as expected (exit $status)"
