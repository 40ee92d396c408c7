#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_unit.sh: unit testbenches under Verilator
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_unit.sh [NAME ...]   (default: accum peak seq smoke quad_smoke)
# Run from the repository root. UNIT_BUILD sets the build folder.

set -u

build=${UNIT_BUILD:-build/unit}
names=${*:-accum peak seq smoke quad_smoke}
failed=0

for name in $names; do
  list=tests/unit/acq_$name.f
  top=acq_${name}_tb
  folder=$build/$name
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -f "$list" --top-module "$top" -Mdir "$folder/obj" > "$folder/build.log" 2>&1; then
    echo "$name: build failed, see $folder/build.log"
    failed=1
    continue
  fi
  if "$folder/obj/V$top" > "$folder/run.log" 2>&1 && grep -q "$top PASS" "$folder/run.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL, see $folder/run.log"
    failed=1
  fi
done

exit $failed
