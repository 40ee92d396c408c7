#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_floorplan.py: floorplan check against broken layouts, settings, netlists
# -----------------------------------------------------------------------------
"""Runs scripts/check_floorplan.tcl on the placed macro, which must pass, and
on copies of its layout, settings or netlist with one fault each, which must
fail with the named check."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# Another build folder or settings file
BUILD = os.environ.get("CHECK_FLOORPLAN_BUILD", os.path.join(ROOT, "build/acq"))
PLACED = os.path.join(BUILD, "3_place.def")
NETLIST = os.path.join(BUILD, "synth.v")
SETTINGS = os.environ.get("CHECK_FLOORPLAN_SETTINGS", os.path.join(ROOT, "flow/settings.tcl"))


def run_check(layout, settings, reference=None, netlist=NETLIST):
    environment = dict(os.environ, CHECK_DEF=layout, CHECK_NETLIST=netlist,
                       CHECK_SETTINGS=settings, QT_QPA_PLATFORM="offscreen")
    environment.pop("CHECK_SPARES_REFERENCE", None)
    environment.pop("CHECK_USED_SPARES", None)
    if reference is not None:
        environment["CHECK_SPARES_REFERENCE"] = reference
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_floorplan.tcl"],
        cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    failed = re.findall(r"^FAIL\s+(.+?)\s{2,}", result.stdout, re.M)
    return result.returncode, failed, result.stdout + result.stderr


# =============================================================================
# Faults
# =============================================================================

def turn_macro(text):
    """u_lt faces away from channel A."""
    return re.sub(r"(- u_lt\.\S+ RM_IHPSG13\S+ .*?\) )FS( ;)", r"\1N\2", text, count=1, flags=re.S)


def move_west_pin(text):
    """w_smp_valid leaves the height of its east twin."""
    pattern = r"(- w_smp_valid .*?\+ FIXED \( \d+ )(\d+)( \))"
    return re.sub(pattern, lambda m: m.group(1) + str(int(m.group(2)) + 4200) + m.group(3),
                  text, count=1, flags=re.S)


def stretch_die(text):
    """The die is 5 um wider than the fixed outline."""
    return re.sub(r"(DIEAREA \( 0 0 \) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 5000),
                  text, count=1)


def cut_chain(text):
    """The scan data pin of one flop is taken off its net."""
    return re.sub(r" \( \S+ SCD \)", "", text, count=1)


def pin_on_chip_layer(text):
    """A south pin is drawn on TopMetal2."""
    return re.sub(r"(- rst_n .*?\+ LAYER )Metal4", r"\1TopMetal2", text, count=1, flags=re.S)


def seven_chains(text):
    return re.sub(r"^set scan_chains\s+8$", "set scan_chains     7", text, count=1, flags=re.M)


def wider_die(text):
    return re.sub(r"^set die_width\s+1296\.00$", "set die_width       1320.00", text, count=1, flags=re.M)


def no_spare_group(text):
    return re.sub(r"^set spare_group \{.*?^\}\n", "", text, count=1, flags=re.M | re.S)


# =============================================================================
# Netlist faults
# =============================================================================

def scan_flops_counted(text):
    """Every flop is counted as its scan twin, as after the swap."""
    return re.sub(r"^(\s*)sg13g2_(dfrbpq?_[12]) ", r"\1sg13g2_s\2 ", text, flags=re.M)


def cells_missing(text):
    """Every fifth standard cell is gone from the netlist."""
    count = 0

    def drop(match):
        nonlocal count
        count += 1
        return "" if count % 5 == 0 else match.group(0)
    return re.sub(r"^\s*sg13g2_\S+ \S+ ?\(\n.*?\);\n", drop, text, flags=re.M | re.S)


def unknown_cell(text):
    """One cell names a master that the kit lacks."""
    return re.sub(r"^(\s*)sg13g2_inv_1 ", r"\1sg13g2_inv_7 ", text, count=1, flags=re.M)


# =============================================================================
# Spare faults
# =============================================================================

# Group 7 stands in the middle of the logic column, so that without it some
# cells are out of reach of every other group
GROUP = "spare_g07"


def recount(text, section, change):
    return re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) + change} ;",
                  text, count=1, flags=re.M)


def split_nets(text):
    at = re.search(r"^NETS \d+ ;", text, re.M).start()
    return text[:at], text[at:]


def drop_pins(text, inst, pin=r"\S+"):
    return re.sub(r" \( " + re.escape(inst) + " " + pin + r" \)", "", text)


def add_pin(text, net, inst, pin):
    return re.sub(r"^( *- " + re.escape(net) + ") ", lambda m: f"{m.group(1)} ( {inst} {pin} ) ",
                  text, count=1, flags=re.M)


def net_of(text, inst, pin):
    found = re.search(r"^ *- (\S+) [^;]*?\( " + re.escape(inst) + " " + pin + r" \)", text, re.M)
    return found.group(1)


def move_component(text, inst, dx, dy=0):
    pattern = r"(^ *- " + re.escape(inst) + r" \S+ \+ \w+ \( )(\d+) (\d+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}",
                  text, count=1, flags=re.M)


def drop_spare_kind(text):
    """The group's XOR2 is gone."""
    components, nets = split_nets(text)
    components = re.sub(rf"^ *- {GROUP}_xor2_0 .*?;\n", "", components, count=1, flags=re.M | re.S)
    return recount(components, "COMPONENTS", -1) + drop_pins(nets, f"{GROUP}_xor2_0")


def move_spare(text):
    """An inverter stands 100 um east of its group."""
    return move_component(text, f"{GROUP}_inv_0", 100000)


def unfix_spare(text):
    return re.sub(rf"^( *- {GROUP}_nand2_0 \S+ \+ )FIXED", r"\1PLACED", text, count=1, flags=re.M)


def steal_tie(text):
    """A NAND2 input of group 7 sits on a tie net of group 8."""
    return add_pin(drop_pins(text, f"{GROUP}_nand2_0", "A"), "spare_g08_low_0", f"{GROUP}_nand2_0", "A")


def load_spare_output(text):
    """An inverter's output joins the net of the flop's scan enable."""
    return add_pin(text, net_of(text, f"{GROUP}_sdff_0", "SCE"), f"{GROUP}_inv_0", "Y")


def load_spare_flop(text):
    """The flop's Q also drives a functional inverter."""
    inverter = re.search(r"^ *- (_\d+_) sg13g2_inv_1 ", text, re.M).group(1)
    return add_pin(drop_pins(text, inverter, "A"), f"{GROUP}_sdff_0_scan_q", inverter, "A")


def overload_tie(text):
    """The loads of low tie 1 move to low tie 0."""
    components, nets = split_nets(text)
    statement = re.search(rf"^ *- {GROUP}_low_1 (.*?);", nets, re.M | re.S).group(1)
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
        if not inst.startswith(f"{GROUP}_tielo"):
            nets = add_pin(drop_pins(nets, inst, pin), f"{GROUP}_low_0", inst, pin)
    return components + nets


def drop_group(text):
    """Group 7 and its tie nets are gone."""
    components, nets = split_nets(text)
    components, dropped = re.subn(rf"^ *- {GROUP}_\S+ .*?;\n", "", components, flags=re.M | re.S)
    nets, dropped_nets = re.subn(rf"^ *- {GROUP}_\S+ .*?;\n", "", nets, flags=re.M | re.S)
    nets = re.sub(rf" \( {GROUP}_\S+ \S+ \)", "", nets)
    return recount(components, "COMPONENTS", -dropped) + recount(nets, "NETS", -dropped_nets)


def misname_spare(text):
    """An inverter's name has no index."""
    return re.sub(rf"\b{GROUP}_inv_0\b", f"{GROUP}_inverter", text)


def no_spares(text):
    """Every spare and tie net carries another prefix."""
    return text.replace("spare_", "extra_")


def resize_spare(text):
    return re.sub(rf"^( *- {GROUP}_nand2_0 )sg13g2_nand2_1 ", r"\1sg13g2_nand2_2 ", text, count=1, flags=re.M)


def shift_spare(text):
    """A NAND2 moves one site east."""
    return move_component(text, f"{GROUP}_nand2_0", 480)


def add_spare(text):
    """A spare of a group 99, beyond the plan, appears on top of group 7's inverter."""
    line = re.search(rf"^ *- {GROUP}_inv_0 .*?;\n", text, re.M | re.S).group(0)
    text = text.replace(line, line + line.replace(f"{GROUP}_inv_0", "spare_g99_inv_0"), 1)
    return recount(text, "COMPONENTS", 1)


def garble_reference(text):
    """One spare's placement in the reference cannot be read."""
    return re.sub(rf"^( *- {GROUP}_inv_0 \S+ \+ )FIXED", r"\1FIXD", text, count=1, flags=re.M)


LAYOUT_FAULTS = [
    (turn_macro, "macro order, orientation"),
    (move_west_pin, "pin sides"),
    (stretch_die, "outline"),
    (cut_chain, "scan chains"),
    (pin_on_chip_layer, "nothing on TopMetal2"),
    (drop_spare_kind, "spare count by kind"),
    (move_spare, "spare placement"),
    (unfix_spare, "spare placement"),
    (steal_tie, "spare tie nets"),
    (load_spare_output, "spare open outputs"),
    (load_spare_flop, "spare open outputs"),
    (overload_tie, "spare tie nets"),
    (drop_group, "spare distance"),
    (misname_spare, "spare count by kind"),
    (no_spares, "spare count by kind"),
]
SETTINGS_FAULTS = [
    (seven_chains, "settings: scan"),
    (wider_die, "settings: outline"),
    (no_spare_group, "settings: spare cells"),
]

NETLIST_FAULTS = [
    (scan_flops_counted, "utilization at start"),
    (cells_missing, "utilization at start"),
    (unknown_cell, "utilization at start"),
]

# The final layout against the placed one, broken on either side
FINAL_FAULTS = [
    (resize_spare, "layout", "spares unchanged"),
    (shift_spare, "layout", "spares unchanged"),
    (add_spare, "layout", "spares unchanged"),
    (garble_reference, "reference", "spares unchanged"),
]


# =============================================================================
# Runs
# =============================================================================

def main():
    for needed in (PLACED, NETLIST):
        if not os.path.exists(needed):
            sys.exit(f"test_check_floorplan: {needed} is missing; build the placement first")
    with open(PLACED) as handle:
        layout = handle.read()
    with open(SETTINGS) as handle:
        settings = handle.read()
    with open(NETLIST) as handle:
        netlist = handle.read()

    passed = failed = 0

    def expect(name, status, failures, wanted, log):
        nonlocal passed, failed
        good = (status == 0 and not failures) if wanted is None else (status != 0 and wanted in failures)
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {status}, failed checks {failures}")
        if good and wanted is not None:
            print("      " + re.search(r"^FAIL\s+" + re.escape(wanted) + r"\s{2,}.*$", log, re.M).group(0)[:160])
        if good:
            passed += 1
        else:
            failed += 1
            print(log)

    status, failures, log = run_check(PLACED, SETTINGS)
    expect("placed macro", status, failures, None, log)
    status, failures, log = run_check(PLACED, SETTINGS, PLACED)
    expect("placed macro against itself", status, failures, None, log)

    with tempfile.TemporaryDirectory() as folder:
        for fault, wanted in LAYOUT_FAULTS:
            broken = fault(layout)
            if broken == layout:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".def")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(path, SETTINGS)
            expect(fault.__name__, status, failures, wanted, log)

        for fault, wanted in SETTINGS_FAULTS:
            broken = fault(settings)
            if broken == settings:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".tcl")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(PLACED, path)
            expect(fault.__name__, status, failures, wanted, log)

        for fault, wanted in NETLIST_FAULTS:
            broken = fault(netlist)
            if broken == netlist:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".v")
            with open(path, "w") as handle:
                handle.write(broken)
            status, failures, log = run_check(PLACED, SETTINGS, netlist=path)
            expect(fault.__name__, status, failures, wanted, log)

        for fault, side, wanted in FINAL_FAULTS:
            broken = fault(layout)
            if broken == layout:
                sys.exit(f"test_check_floorplan: {fault.__name__} changed nothing")
            path = os.path.join(folder, fault.__name__ + ".def")
            with open(path, "w") as handle:
                handle.write(broken)
            pair = (path, PLACED) if side == "layout" else (PLACED, path)
            status, failures, log = run_check(pair[0], SETTINGS, pair[1])
            expect(fault.__name__, status, failures, wanted, log)

        status, failures, log = run_check(PLACED, SETTINGS, os.path.join(folder, "none.def"))
        expect("missing reference", status, failures, "spares unchanged", log)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
