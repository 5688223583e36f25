#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Check of the own checks' listed misses (flow/own_checks.sh)
# ----------------------------------------------------------------------------

# A stand-in for make passes the steps named good_* and fails the others,
# and a pending list names listed_bad and good_listed. flow/own_checks.sh
# must pass on good_a and listed_bad (a failure with its row), and fail on
# bad_a (a failure without a row) and on good_listed (a row under a step
# that passes). The broken run hands it a failure without a row and expects
# a pass, so it fails.

set -uo pipefail
mode=${1:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/make" <<'SH'
#!/usr/bin/env bash
case "${@: -1}" in good_*) exit 0 ;; *) exit 1 ;; esac
SH
chmod +x "$work/make"
printf 'listed_bad  fails with figure 3 (limit 2)\ngood_listed  fails with figure 3 (limit 2)\n' > "$work/pending"
run() { MAKE="$work/make" PENDING="$work/pending" flow/own_checks.sh "$@" > "$work/log" 2>&1; }
expect() {  # expect pass|fail STEP...
  local want=$1; shift
  if run "$@"; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "own_checks_test: $* gave $got, expected $want"; cat "$work/log"; exit 1
  fi
}
if [ "$mode" = broken ]; then
  expect pass good_a bad_a
  exit 0
fi
expect pass good_a listed_bad
expect fail good_a bad_a
expect fail good_listed
MAKE="$work/make" PENDING="$work/none" flow/own_checks.sh good_a > /dev/null 2>&1 && { echo "own_checks_test: a missing pending list passed"; exit 1; }
echo "own_checks_test: pass"
