#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tree_compare.sh: clock tree of the frozen RTL against the current one
# -----------------------------------------------------------------------------
set -euo pipefail

frozen=${TREE_FROZEN:-88271a7}
out=${TREE_OUT:-build/tree-frozen}
threads=${THREADS:-4}

# Committed flow of HEAD with the RTL of the freeze
rm -rf "$out/src"
mkdir -p "$out/src" "$out/build"
git archive HEAD | tar -x -C "$out/src"
rm -rf "$out/src/rtl"
git archive "$frozen" rtl | tar -x -C "$out/src"
ln -sfn "$(realpath "$out/build")" "$out/src/build"

make -C "$out/src" check-clock THREADS="$threads"
python3 scripts/tree_compare.py build/acq "$out/build/acq"
