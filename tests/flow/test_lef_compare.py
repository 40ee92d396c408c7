# -----------------------------------------------------------------------------
# test_lef_compare.py: LEF comparison on made-up macros
# -----------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/lef_compare.py")

LEF = """VERSION 5.8 ;
MACRO acq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1296 BY 1946.7 ;
  PIN w_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 829.29 0.5 829.71 ;
    END
  END w_a
  PIN e_a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1295.5 829.29 1296 829.71 ;
    END
  END e_a
END acq
END LIBRARY
"""


def compare(tmp_path, after):
    (tmp_path / "before.lef").write_text(LEF)
    (tmp_path / "after.lef").write_text(after)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "before.lef"), str(tmp_path / "after.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_macro_passes(tmp_path):
    status, text = compare(tmp_path, LEF)
    assert status == 0 and "pass, 0 differences" in text


def test_wider_die_fails(tmp_path):
    status, text = compare(tmp_path, LEF.replace("SIZE 1296 BY", "SIZE 1300 BY"))
    assert status == 1 and "SIZE 1296 BY 1946.7 became 1300 BY 1946.7" in text


def test_moved_pin_fails(tmp_path):
    status, text = compare(tmp_path, LEF.replace("RECT 0 829.29 0.5 829.71", "RECT 0 830.13 0.5 830.55"))
    assert status == 1 and "pin w_a differs" in text


def test_pin_order_fails(tmp_path):
    first = LEF[LEF.index("  PIN w_a"):LEF.index("  PIN e_a")]
    second = LEF[LEF.index("  PIN e_a"):LEF.index("END acq")]
    status, text = compare(tmp_path, LEF.replace(first + second, second + first))
    assert status == 1 and "pin order differs" in text


def test_missing_macro_fails(tmp_path):
    status, text = compare(tmp_path, LEF.replace("MACRO acq", "MACRO other").replace("END acq", "END other"))
    assert status != 0
