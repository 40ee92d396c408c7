#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_view_period.py: the slow view's minimum period check on made-up
# Liberty files
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/check_view_period.py")
LIMIT = "8.36"


def check(path, limit=LIMIT):
    result = subprocess.run([sys.executable, SCRIPT, "--lib", str(path), "--max", limit],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def arc(rise, fall, kind="minimum_period"):
    return f"""
      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        rise_constraint(scalar) {{
          values("{rise}");
        }}
        fall_constraint(scalar) {{
          values("{fall}");
        }}
      }}"""


# A view reduced to its clk pin, with the arcs given and a data pin beside it
def liberty(arcs, unit='"1ns"', clock_pins=1):
    pins = "".join(f"""
    pin("clk") {{
      direction : input;
      clock : true;{arcs}
    }}""" for _ in range(clock_pins))
    return f"""library (acq_slow) {{
  time_unit : {unit};
  cell ("acq") {{{pins}
    pin("scan_en") {{
      direction : input;{arc("9.9", "9.9", "setup_rising")}
    }}
  }}
}}
"""


def write(tmp_path, text):
    path = tmp_path / "acq_slow.lib"
    path.write_text(text)
    return path


def test_release_2_0_figure_passes(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.35600", "8.35600"))))
    assert status == 0, out
    assert "pass: minimum period of clk 8.356 ns" in out


def test_limit_itself_passes(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.36", "8.30"))))
    assert status == 0, out


def test_release_3_0_figure_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.40266", "8.40266"))))
    assert status == 1
    assert "FAIL: minimum period of clk 8.403 ns" in out


def test_worse_fall_value_counts(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.30", "8.37"))))
    assert status == 1
    assert "8.370 ns" in out


def test_missing_file_fails(tmp_path):
    status, out = check(tmp_path / "absent.lib")
    assert status == 1
    assert "cannot read" in out


def test_missing_arc_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("1.0", "1.0", "min_pulse_width"))))
    assert status == 1
    assert "0 minimum_period arcs" in out


def test_two_arcs_fail(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.0", "8.0") + arc("8.5", "8.5"))))
    assert status == 1
    assert "2 minimum_period arcs" in out


def test_two_clock_pins_fail(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.0", "8.0"), clock_pins=2)))
    assert status == 1
    assert "2 groups of pin clk" in out


def test_missing_clock_pin_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.0", "8.0"), clock_pins=0)))
    assert status == 1
    assert "0 groups of pin clk" in out


def test_unreadable_value_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.0", "n/a"))))
    assert status == 1
    assert "is not a number" in out


def test_other_time_unit_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8000", "8000"), unit='"1ps"')))
    assert status == 1
    assert "time unit" in out


def test_unclosed_group_fails(tmp_path):
    status, out = check(write(tmp_path, liberty(arc("8.0", "8.0"))[:-4]))
    assert status == 1
    assert "not closed" in out
