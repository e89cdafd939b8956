#!/bin/sh
# ============================================================================
# expect_failure.sh
# Run a check on a patched copy and require its failure
# ============================================================================
# Usage: tests/expect_failure.sh CHECK PATCH

cd "$(dirname "$0")/.."

check=$1
case_patch=$2
name=$(basename "$case_patch" .patch)
log=build/checks/$name.log
mkdir -p build/checks

expected=$(sed -n 's/^# Expect: *//p' "$case_patch")
if [ -z "$expected" ]; then
  echo "$name: the patch names no expected message"
  exit 1
fi

if "$check" "$case_patch" > "$log" 2>&1; then
  cat "$log"
  echo "$name: the check passed a broken design"
  exit 1
fi

if grep '^ERROR' "$log" | grep -qF -- "$expected"; then
  grep -E '^(ERROR|FIGURE)' "$log" | head -30
  echo "$name: failed as expected ($expected)"
else
  tail -30 "$log"
  echo "$name: failed without '$expected'"
  exit 1
fi
