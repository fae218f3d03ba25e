#!/usr/bin/env bash
# Runs the landing checks in order and keeps going after a failure, so that
# one run shows every failing step. Each step is a make target.
set -u

steps=("$@")
passed=0
failed=0
failed_names=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  echo "=== ${step}"
  if make --no-print-directory "${step}" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${step} passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("${step}")
    echo "--- ${step} FAILED in $(( $(date +%s) - start )) s; last lines of ${log}:"
    tail -n 40 "${log}"
  fi
done

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
