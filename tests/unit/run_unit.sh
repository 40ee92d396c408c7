#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_unit.sh: unit testbenches under Verilator
# ---------------------------------------------------------------------------
# Usage: tests/unit/run_unit.sh [NAME ...]   (default: every tests/unit/*.f)
# NAME.f lists the sources of bench NAME_tb. A bench passes when it exits 0,
# prints its own pass line and prints no FAIL. Run from the repository
# root. UNIT_BUILD sets the build folder, UNIT_JOBS the benches run at once.

set -u

build=${UNIT_BUILD:-build/unit}
jobs=${UNIT_JOBS:-4}
if [ $# -gt 0 ]; then
  names="$*"
else
  names=$(for list in tests/unit/*.f; do basename "$list" .f; done)
fi

run_one() {
  local name=$1
  local top=${name}_tb
  local folder=$build/$name
  local option=-f
  mkdir -p "$folder"
  # Lists written relative to their own folder
  if grep -q '^\.\./\.\./' "tests/unit/$name.f"; then
    option=-F
  fi
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
       "$option" "tests/unit/$name.f" --top-module "$top" -Mdir "$folder/obj" > "$folder/build.log" 2>&1; then
    echo "$name: build failed, see $folder/build.log"
    return 1
  fi
  if ! "$folder/obj/V$top" > "$folder/run.log" 2>&1; then
    echo "$name: FAIL (exit code), see $folder/run.log"
    return 1
  fi
  if grep -q "FAIL" "$folder/run.log"; then
    echo "$name: FAIL, see $folder/run.log"
    return 1
  fi
  if ! grep -Eq "${top}:? PASS|${top}: [0-9]+ passed, 0 failed" "$folder/run.log"; then
    echo "$name: no pass line, see $folder/run.log"
    return 1
  fi
  echo "$name: pass"
}

export -f run_one
export build
printf '%s\n' $names | xargs -P "$jobs" -I{} bash -c 'run_one {}' > "$build.results" 2>&1
status=$?
mkdir -p "$build"
sort "$build.results"
passed=$(grep -c ': pass$' "$build.results")
failed=$(grep -vc ': pass$' "$build.results")
echo "$passed passed, $failed failed"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
