#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_view_manifest.py: manifest of the views on fake folders
# -----------------------------------------------------------------------------

import hashlib
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/view_manifest.py")
COMMIT = "e6b5ab0"
VIEW_FILES = ("acq.lef", "acq.v", "acq.sdc", "acq_shift.sdc",
              "acq_slow.lib", "acq_typ.lib", "acq_fast.lib",
              "acq_slow.spef", "acq_typ.spef", "acq_fast.spef", "acq_spares.csv")


def manifest(views, *extra):
    result = subprocess.run([sys.executable, SCRIPT, "--views", str(views), "--commit", COMMIT, *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


# A Liberty view reduced to its clk pin's insertion arcs
def liberty(minimum, maximum):
    arcs = "".join(f"""
      timing() {{
        timing_type : {kind}_clock_tree_path;
        cell_rise(template_2) {{
 values("{values}");
        }}
      }}""" for kind, values in (("min", minimum), ("max", maximum)))
    return f"""library (acq) {{
  lu_table_template(template_2) {{
    variable_1 : input_net_transition;
    index_1("0,0.0966,0.3294");
  }}
  cell ("acq") {{
    pin("clk") {{
      direction : input;{arcs}
    }}
  }}
}}
"""


@pytest.fixture
def views(tmp_path):
    folder = tmp_path / "acq" / "views"
    folder.mkdir(parents=True)
    for name in VIEW_FILES:
        (folder / name).write_text(f"fake {name}\n")
    for name in ("acq_slow.lib", "acq_typ.lib", "acq_fast.lib"):
        (folder / name).write_text(liberty("1.80,1.90,2.00", "2.20,2.30,2.40"))
    (tmp_path / "acq" / "final.gds").write_bytes(b"fake gds\n")
    return folder


# Complete folder
def test_complete_folder_passes(views):
    status, table, messages = manifest(views)
    assert status == 0, messages
    for name in VIEW_FILES:
        digest = hashlib.sha256((views / name).read_bytes()).hexdigest()
        row = next(line for line in table.splitlines() if f"{name}``" in line)
        assert digest in row and COMMIT in row and "``make views``" in row
    slow = next(line for line in table.splitlines() if line.startswith("slow "))
    assert slow.split()[1:] == ["1.901", "2.301", "2.101"]
    gds = next(line for line in table.splitlines() if "final.gds``" in line)
    assert hashlib.sha256(b"fake gds\n").hexdigest() in gds and "``make final``" in gds


def test_manifest_written_to_file(views, tmp_path):
    target = tmp_path / "manifest.rst"
    status, table, messages = manifest(views, "--out", str(target))
    assert status == 0, messages
    assert table == ""
    assert target.read_text().startswith("Hand-off views of acq\n")


# Broken folders
@pytest.mark.parametrize("name", VIEW_FILES)
def test_missing_view_fails(views, name):
    (views / name).unlink()
    status, table, messages = manifest(views)
    assert status != 0
    assert table == ""
    assert f"{name} is missing" in messages


def test_empty_view_fails(views):
    (views / "acq_typ.spef").write_text("")
    status, table, messages = manifest(views)
    assert status != 0
    assert "acq_typ.spef is empty" in messages


def test_missing_gds_fails(views):
    (views.parent / "final.gds").unlink()
    status, table, messages = manifest(views)
    assert status != 0
    assert "final.gds is missing" in messages


def test_missing_folder_fails(tmp_path):
    status, table, messages = manifest(tmp_path / "none")
    assert status != 0
    assert "does not exist" in messages


def test_bad_commit_fails(views):
    result = subprocess.run([sys.executable, SCRIPT, "--views", str(views), "--commit", "HEAD~1"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "not a hash" in result.stderr


def test_view_without_insertion_fails(views):
    (views / "acq_fast.lib").write_text(liberty("1.80,1.90,2.00", "2.20,2.30,2.40").replace("max_clock", "other_clock"))
    status, table, messages = manifest(views)
    assert status != 0
    assert table == ""
    assert "acq_fast.lib has no max_clock_tree_path arc on clk" in messages


def test_reversed_insertion_fails(views):
    (views / "acq_typ.lib").write_text(liberty("2.80,2.90,3.00", "2.20,2.30,2.40"))
    status, table, messages = manifest(views)
    assert status != 0
    assert "acq_typ.lib gives clk an insertion of" in messages
