#!/usr/bin/env bash
# Runs each named make target, keeps going after a failure, and closes with the pass/fail count
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

for target in "$@"; do
  start=$(date +%s)
  echo "=== $target"
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "--- $target FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$target.log:"
    tail -n 40 "build/ci/$target.log"
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
