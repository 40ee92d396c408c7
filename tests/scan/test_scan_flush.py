#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_scan_flush.py: scan flush against broken netlists and reports
# -----------------------------------------------------------------------------
"""Runs the chain trace and the flush bench on copies of the placed netlist
and its placement log with one fault each. Every run must fail, and say why."""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.environ.get("SCAN_NETLIST", "build/acq/3_place.v")
REPORT = os.environ.get("SCAN_REPORT", "build/acq/4_cts.log")
FAULTS = "build/sim/scan-faults"

sys.path.insert(0, os.path.join(ROOT, "tests/scan"))
import scan_chains  # noqa: E402


def instance_span(text, label):
    """Start and end of one instance statement, found by its escaped name."""
    start = text.find("\\" + label + " ")
    if start < 0:
        start = re.search(r"\s" + re.escape(label) + r"\s*\(", text).start() + 1
    return start, text.index(";", start)


def pin_net(text, label, pin):
    start, end = instance_span(text, label)
    found = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)", text[start:end], re.S)
    return found.group(1)


def set_pin(text, label, pin, net):
    start, end = instance_span(text, label)
    statement = re.sub(r"\." + pin + r"\(\s*.*?\s*\)", lambda found: "." + pin + "(" + net + " )",
                       text[start:end], count=1, flags=re.S)
    return text[:start] + statement + text[end:]


# =============================================================================
# Faults
# =============================================================================

def skip_flop(text, chains):
    """Flop 300 of chain 5 takes its scan data from flop 298, so flop 299
    drops out and the chain is one shorter."""
    chain = chains[5]
    return set_pin(text, chain[300], "SCD", pin_net(text, chain[298], "Q"))


def cross_chains(text, chains):
    """The first flops of chains 2 and 3 take each other's scan input."""
    text = set_pin(text, chains[2][0], "SCD", "scan_in[3]")
    return set_pin(text, chains[3][0], "SCD", "scan_in[2]")


def stray_statement(text, chains):
    return text.replace("\nendmodule", "\n assign scan_out[0] = scan_in[0];\nendmodule", 1)


def no_report(log):
    return re.sub(r"^scan: \d+ chains of .*$", "scan: chains stitched", log, flags=re.M)


# Fault, what the trace must say, what the bench must say (None: not simulated)
NETLIST_FAULTS = [
    (skip_flop, "reaches flops", r"chain 5: FAIL, the pattern returns after 602 shifts, expected 603"),
    (cross_chains, "chain 2: after", r"chain 2: FAIL, .* at no delay does the pattern return"),
    (stray_statement, "assign statements are not traced", None),
]


# =============================================================================
# Runs
# =============================================================================

def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def expect_failure(name, command, message, log):
    status, output = run(command)
    with open(log, "w") as handle:
        handle.write(output)
    if status == 0:
        print(f"FAIL {name}: passed, expected a failure")
        return False
    if not re.search(message, output):
        print(f"FAIL {name}: failed without '{message}', see {log}")
        return False
    print(f"pass {name}: failed as expected ({message})")
    return True


def main():
    # Every run reads one copy of the netlist and log, which a new placement
    # may rewrite meanwhile
    os.makedirs(os.path.join(ROOT, FAULTS), exist_ok=True)
    with open(os.path.join(ROOT, NETLIST)) as handle:
        text = handle.read()
    with open(os.path.join(ROOT, REPORT)) as handle:
        log = handle.read()
    netlist, report = f"{FAULTS}/placed.v", f"{FAULTS}/placed.log"
    for path, content in ((netlist, text), (report, log)):
        with open(os.path.join(ROOT, path), "w") as handle:
            handle.write(content)
    lengths = scan_chains.reported_lengths(os.path.join(ROOT, report))
    chains = scan_chains.trace(scan_chains.read_netlist(os.path.join(ROOT, netlist)), len(lengths))

    passed = 0
    total = 0
    for fault, trace_message, bench_message in NETLIST_FAULTS:
        name = fault.__name__
        broken = f"{FAULTS}/{name}.v"
        with open(os.path.join(ROOT, broken), "w") as handle:
            handle.write(fault(text, chains))
        total += 1
        passed += expect_failure(
            f"{name}, trace",
            ["python3", "tests/scan/scan_chains.py", "trace", broken, report, f"{FAULTS}/{name}.chains"],
            trace_message, f"{FAULTS}/{name}.trace.log")
        if bench_message:
            total += 1
            passed += expect_failure(
                f"{name}, bench",
                ["make", "--no-print-directory", "scan-flush-sim", f"SCAN_NETLIST={broken}",
                 f"SCAN_REPORT={report}", f"SCAN_OUT={FAULTS}/{name}"],
                bench_message, f"{FAULTS}/{name}.bench.log")

    broken_log = f"{FAULTS}/no_report.log"
    with open(os.path.join(ROOT, broken_log), "w") as handle:
        handle.write(no_report(log))
    total += 1
    passed += expect_failure(
        "no_report, trace",
        ["python3", "tests/scan/scan_chains.py", "trace", netlist, broken_log, f"{FAULTS}/no_report.chains"],
        "0 chain reports", f"{FAULTS}/no_report.trace.log")
    total += 1
    passed += expect_failure(
        "no_netlist, bench",
        ["make", "--no-print-directory", "scan-flush-sim", f"SCAN_NETLIST={FAULTS}/missing.v",
         f"SCAN_REPORT={report}", f"SCAN_OUT={FAULTS}/no_netlist"],
        "no netlist", f"{FAULTS}/no_netlist.bench.log")

    print(f"{passed} of {total} broken inputs failed as expected")
    sys.exit(0 if passed == total else 1)


if __name__ == "__main__":
    main()
