#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh: proofs and bench runs of the surviving mutants
# ---------------------------------------------------------------------------
# Usage: tests/mutants/run.sh proofs|benches OUT [NAME ...]
# Each tests/mutants/NAME.toml says what its mutant must give: "equivalent"
# or "different" for the proof, "caught" with a bench run for the bench, or
# "unit" for a mutant that the unit bench NAME.unit must catch and that the
# macro's bench run, which cannot see it at the ports, must pass.
# Run from the repository root. MUTANT_BUDGET sets each proof's seconds.

set -u

mode=$1
out=$2
shift 2
budget=${MUTANT_BUDGET:-2400}
if [ $# -gt 0 ]; then
  names="$*"
else
  names=$(for spec in tests/mutants/*.toml; do basename "$spec" .toml; done)
fi
mkdir -p "$out"

field() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get(sys.argv[2], ""))' "$1" "$2"
}

failed=0
checked=0
for name in $names; do
  spec=tests/mutants/$name.toml
  expect=$(field "$spec" expect) || { echo "$name: unreadable $spec"; failed=1; continue; }

  # Proof against the design, or a non-equivalence that it must find
  if [ "$mode" = proofs ] && { [ "$expect" = equivalent ] || [ "$expect" = different ]; }; then
    python3 scripts/mutant_proof.py "$spec" --work "$out/$name" --budget "$budget" > "$out/$name.log" 2>&1
    status=$?
    tail -n 1 "$out/$name.log"
    checked=$((checked + 1))
    if { [ "$expect" = equivalent ] && [ $status -ne 0 ]; } || { [ "$expect" = different ] && [ $status -ne 1 ]; }; then
      echo "$name: expected $expect, proof exit code $status"
      failed=1
    fi
  fi

  # The bench run must fail on the mutant
  if [ "$mode" = benches ] && [ "$expect" = caught ]; then
    plusargs=$(field "$spec" run)
    python3 scripts/mutant_bench.py --mutant "$spec" --work "$out/$name" $plusargs > "$out/$name.log" 2>&1
    status=$?
    grep -E 'BENCH FAIL|mutant bench:' "$out/$name.log" | head -n 3
    checked=$((checked + 1))
    if [ $status -ne 1 ] || ! grep -q "mutant bench: $name .*: FAIL" "$out/$name.log"; then
      echo "$name: the bench run $plusargs did not catch it"
      failed=1
    fi
  fi

  # The unit bench must fail on the mutant, and the macro's run must pass
  if [ "$mode" = benches ] && [ "$expect" = unit ]; then
    unit=$(field "$spec" unit)
    plusargs=$(field "$spec" run)
    python3 scripts/mutant_bench.py --mutant "$spec" --work "$out/$name/unit" --unit "$unit" > "$out/$name.unit.log" 2>&1
    status=$?
    grep -E 'ERROR: [0-9]+ |mutant bench:' "$out/$name.unit.log" | head -n 3
    checked=$((checked + 1))
    if [ $status -ne 1 ] || ! grep -q "mutant bench: $name unit bench $unit: FAIL" "$out/$name.unit.log"; then
      echo "$name: the unit bench $unit did not catch it"
      failed=1
    fi
    python3 scripts/mutant_bench.py --mutant "$spec" --work "$out/$name/bench" $plusargs > "$out/$name.log" 2>&1
    status=$?
    grep -E 'mutant bench:' "$out/$name.log"
    if [ $status -ne 0 ] || ! grep -q "mutant bench: $name .*: PASS" "$out/$name.log"; then
      echo "$name: the bench run $plusargs sees it at the ports, which its description rules out"
      failed=1
    fi
  fi
done

if [ "$checked" -eq 0 ]; then
  echo "mutants: nothing checked in mode $mode"
  exit 1
fi
echo "mutants: $checked checked in mode $mode, $([ $failed -eq 0 ] && echo all as expected || echo FAILED)"
exit $failed
