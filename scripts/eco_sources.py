#!/usr/bin/env python3
# =============================================================================
# eco_sources.py: frozen sources with an ECO's patches applied
# =============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests/cases", "designs", "design.json"]


def remap(value, out):
    """Points a design file's paths at the patched copy."""
    if isinstance(value, list):
        return [remap(item, out) for item in value]
    if isinstance(value, dict):
        return {key: remap(item, out) for key, item in value.items()}
    if isinstance(value, str):
        for root in COPIED[:-1]:
            if value == root or value.startswith(root + "/"):
                return str(out / value)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="folder of the ECO's patches")
    parser.add_argument("--out", required=True, help="folder for the patched copy")
    args = parser.parse_args()

    eco = Path(args.eco)
    out = Path(args.out)
    source = out / "src"
    patches = sorted(eco.glob("*.patch"))
    if not patches:
        sys.exit(f"eco_sources: no patch in {eco}")

    if out.exists():
        shutil.rmtree(out)
    source.mkdir(parents=True)
    for item in COPIED:
        path = Path(item)
        if path.is_dir():
            shutil.copytree(path, source / path, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            (source / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, source / path)

    # Patches apply in name order and must apply exactly. A hunk found at
    # another line than its header says is refused too, because the patch
    # was then made on other files than the frozen ones.
    for patch in patches:
        result = subprocess.run(
            ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
             "-d", str(source), "-i", str(patch.resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        moved = [line for line in result.stdout.splitlines() if "offset" in line or "fuzz" in line]
        if moved:
            sys.exit(f"eco_sources: {patch} applies only with an offset: {moved[0].strip()}")
        rejects = list(source.rglob("*.rej"))
        if rejects:
            sys.exit(f"eco_sources: {patch} left {rejects[0]}")

    for name, design in [("acq.json", "designs/acq.json"), ("design.json", "design.json")]:
        data = json.loads((source / design).read_text())
        (out / name).write_text(json.dumps(remap(data, source), indent=2) + "\n")
    print("eco_sources: {} applied in {}".format(", ".join(patch.name for patch in patches), out))


if __name__ == "__main__":
    main()
