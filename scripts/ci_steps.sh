#!/bin/bash
# runs each named make target, keeps going, and prints one closing line
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci
for target in "$@"; do
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL $target ($(( $(date +%s) - start )) s)"
    tail -n 40 "build/ci/$target.log"
  fi
  grep -h "^SIGNOFF \|FIGURE\|passed\|failed" "build/ci/$target.log" | tail -n 5 || true
done
echo
if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
