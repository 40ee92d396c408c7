#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tree_names.sh: the clock tree of one netlist built twice under other names
# -----------------------------------------------------------------------------
# The committed flow and RTL of HEAD are built a second time, with the nets
# that the clock tree and the scan_en tree make named ..._wire in place of
# ..._net, and the clock check of that build is held to the one in build/acq
# by tree_compare.py: same depth for every sink, insertion and skew within
# 0.1 ns at every corner. The order of nets, which the global routes that
# size the tree follow, is all that changes.
set -euo pipefail

out=${TREE_OUT:-build/tree-names}
threads=${THREADS:-8}

rm -rf "$out/src"
mkdir -p "$out/src" "$out/build"
git archive HEAD | tar -x -C "$out/src"
sed -i 's/\${name}_net\]/${name}_wire]/' "$out/src/flow/clock_tree.tcl"
if ! grep -q '\${name}_wire\]' "$out/src/flow/clock_tree.tcl"; then
    echo "tree_names: FAIL, no net name of the tree was changed"
    exit 1
fi
ln -sfn "$(realpath "$out/build")" "$out/src/build"

make -C "$out/src" check-clock THREADS="$threads"
python3 scripts/tree_compare.py build/acq "$out/build/acq"
