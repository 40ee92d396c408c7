#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_tree_compare.py: tree comparison against made-up clock check logs
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/tree_compare.py")


def write_logs(folder, insertion=2.10, skew=0.40, levels="4830 at 10", drop=None):
    os.makedirs(folder, exist_ok=True)
    for corner in ("slow", "typ", "fast"):
        lines = [f"pass  levels                    cells from clk to each sink: {levels}",
                 f"pass  insertion {corner}            {insertion:.3f} ns at u_a/CLK, limit 2.70",
                 f"pass  skew {corner}                 {skew:.3f} ns from u_b/CLK (1.700), limit 0.60"]
        if drop:
            lines = [line for line in lines if drop not in line]
        with open(os.path.join(folder, f"check_clock_{corner}.log"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def run(current, other):
    return subprocess.run([sys.executable, SCRIPT, current, other], capture_output=True, text=True)


def test_equal_trees_pass(tmp_path):
    write_logs(tmp_path / "a")
    write_logs(tmp_path / "b", insertion=2.15, skew=0.45)
    assert run(str(tmp_path / "a"), str(tmp_path / "b")).returncode == 0


@pytest.mark.parametrize("change", [
    {"insertion": 2.25},
    {"skew": 0.55},
    {"levels": "4831 at 12"},
    {"levels": "4000 at 10, 831 at 11"},
])
def test_differences_fail(tmp_path, change):
    write_logs(tmp_path / "a")
    write_logs(tmp_path / "b", **change)
    assert run(str(tmp_path / "a"), str(tmp_path / "b")).returncode != 0


@pytest.mark.parametrize("drop", ["levels", "insertion", "skew"])
def test_missing_line_fails(tmp_path, drop):
    write_logs(tmp_path / "a")
    write_logs(tmp_path / "b", drop=drop)
    assert run(str(tmp_path / "a"), str(tmp_path / "b")).returncode != 0


def test_missing_folder_fails(tmp_path):
    write_logs(tmp_path / "a")
    assert run(str(tmp_path / "a"), str(tmp_path / "missing")).returncode != 0
