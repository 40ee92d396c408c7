#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh: builds and runs the four-copy reset bench
# ---------------------------------------------------------------------------
# Run from the repository root. ARRAY_BUILD sets the build folder. Arguments
# are added to every run: `tests/array/run.sh +inject=expectation` makes the
# bench expect a wrong PEAK1_LAG and must end with exit status 1, which shows
# that a failing run fails the script.

set -u

build=${ARRAY_BUILD:-build/array/tests}
top=acq_array_tb
period_ns=8.51
runs=("+test=reset_copy1 +seed=5" "+test=ready_reset +seed=6")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

python3 tests/array/make_array_cases.py --check > /dev/null || {
  echo "array cases differ from their generator"
  exit 1
}

mkdir -p "$build"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     +define+FUNCTIONAL --top-module $top -Mdir "$build/obj" \
     tests/array/$top.sv -y rtl +libext+.sv \
     -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
     -v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
     -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     -v "$cells/sg13g2_stdcell.v" \
     -v "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
for index in "${!runs[@]}"; do
  log=$build/run$index.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/V$top" ${runs[$index]} "$@" +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "${runs[$index]}: pass"
  else
    echo "${runs[$index]}: FAIL (exit $status), see $log"
    grep "BENCH FAIL" "$log" | head -n 5
    failed=1
  fi
done

exit $failed
