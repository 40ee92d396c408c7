# -----------------------------------------------------------------------------
# test_eco_sources.py: patched copy of made-up frozen sources
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts/eco_sources.py")

MODULE = "".join("  logic wire_{0};\n".format(index) for index in range(12))

PATCH = """--- a/rtl/top.sv
+++ b/rtl/top.sv
@@ -{start},4 +{start},5 @@
   logic wire_3;
   logic wire_4;
+  logic wire_new;
   logic wire_5;
   logic wire_6;
"""

DESIGN = {"top": "top", "files": ["rtl/top.sv"],
          "bench": {"top": "top_tb", "files": ["tb/top_tb.sv"], "data": ["tests/cases"]},
          "spec": "doc/interface.rst", "model": "model/model.py"}


def frozen_tree(folder, patch):
    for name in ("rtl", "tb", "model", "tests/cases", "designs", "eco/change"):
        (folder / name).mkdir(parents=True)
    (folder / "rtl/top.sv").write_text("module top;\n" + MODULE + "endmodule\n")
    (folder / "tb/top_tb.sv").write_text("module top_tb;\nendmodule\n")
    (folder / "model/model.py").write_text("")
    (folder / "tests/cases/one.hex").write_text("00\n")
    (folder / "designs/acq.json").write_text(json.dumps(DESIGN))
    (folder / "design.json").write_text(json.dumps(DESIGN))
    (folder / "eco/change/rtl.patch").write_text(patch)


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, "--eco", "eco/change", "--out", "build/eco"], cwd=folder,
                          capture_output=True, text=True)


def test_exact_patch_is_applied(tmp_path):
    frozen_tree(tmp_path, PATCH.format(start=5))
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "wire_new" in (tmp_path / "build/eco/src/rtl/top.sv").read_text()
    assert "wire_new" not in (tmp_path / "rtl/top.sv").read_text()
    design = json.loads((tmp_path / "build/eco/acq.json").read_text())
    assert design["files"] == ["build/eco/src/rtl/top.sv"]
    assert design["bench"]["files"] == ["build/eco/src/tb/top_tb.sv"]
    assert design["bench"]["data"] == ["build/eco/src/tests/cases"]
    assert design["model"] == "build/eco/src/model/model.py"
    assert design["spec"] == "doc/interface.rst"


def test_patch_with_offset_fails(tmp_path):
    frozen_tree(tmp_path, PATCH.format(start=3))
    result = run(tmp_path)
    assert result.returncode != 0
    assert "offset" in result.stderr


def test_patch_on_other_text_fails(tmp_path):
    frozen_tree(tmp_path, PATCH.format(start=5).replace("wire_4", "wire_9"))
    result = run(tmp_path)
    assert result.returncode != 0
    assert "does not apply" in result.stderr


def test_folder_without_patch_fails(tmp_path):
    frozen_tree(tmp_path, PATCH.format(start=5))
    (tmp_path / "eco/change/rtl.patch").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no patch" in result.stderr
