#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# own_checks.sh
# The project's own checks and CI's steps, with their listed misses
# ----------------------------------------------------------------------------

# own_checks.sh STEP... runs `make STEP` for each step (MAKE from the
# environment, so that a sub-make keeps the caller's variables). A step that
# fails is a listed miss where the pending list (PENDING, signoff/pending
# unless set) has a row whose key is the step's name; the row gives its
# figure and is printed. The script fails on any other failed step, and on a
# listed step that passes, whose row must then go.

set -uo pipefail
make_command=${MAKE:-make}
pending=${PENDING:-signoff/pending}
if [ ! -r "$pending" ]; then
  echo "own_checks: cannot read $pending"
  exit 1
fi
failed=0
listed=0
passed=0
for step in "$@"; do
  echo "==== $step"
  row=$(awk -v step="$step" '$1 == step' "$pending")
  if $make_command --no-print-directory "$step"; then
    if [ -n "$row" ]; then
      failed=$((failed + 1))
      echo "==== $step passed, but $pending lists it: remove its row"
    else
      passed=$((passed + 1))
    fi
  elif [ -n "$row" ]; then
    listed=$((listed + 1))
    echo "==== $step failed, a listed miss: $row"
  else
    failed=$((failed + 1))
    echo "==== $step failed"
  fi
done
echo "$passed passed, $listed listed misses, $failed failed"
[ "$failed" -eq 0 ]
