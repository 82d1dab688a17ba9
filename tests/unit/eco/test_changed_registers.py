"""The functional ECO's patch script on small netlists.

Run by make unit-eco-patch, which passes the kit's cell models and Liberty in
ECO_CELLS and ECO_LIBERTY. The netlists are hand-written in the kit's cells,
in tests/cases:

eco_patch_released.v
    The synthesized netlist before the change.
eco_patch_layout.v
    The released logic as a routed netlist would hold it: other net and
    gate names, an input buffer on a, and the OR of c and d read by six
    registers.
eco_patch_patched.v
    The changed netlist: r_and takes (a & b) ^ c, r_wide the AND of six
    inputs XOR c, r_busy (c | d) ^ a, r_proof x ^ AND(i0..i15) ^ y; r_keep is
    unchanged. In the released netlist and the layout, r_proof takes
    x ^ AND(i0..i14, !i15). r_rare takes x ^ AND(i0..i15), and x ^ AND(i0..i14,
    !i15) in the released netlist: the two differ only when i0 to i14 are all
    1, which the random values miss and the proof finds.

The patch should read the layout's AND of a and b and both three-input
ANDs, and copy the six-input AND (one in 64 of the random values is 1, too
few to match), the OR (its net already has six loads) and the AND of
sixteen inputs with its XOR: the layout's x ^ AND(i0..i14, !i15) has the
same random values and leaves, and only the proof on every value of the
leaves tells it apart.
"""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "flow", "eco", "changed_registers.py")


def kit(name):
    path = os.environ.get(name)
    if not path or not os.path.isfile(path):
        pytest.fail(f"{name} must name the kit's file (make unit-eco-patch sets it)")
    return path


def run(tmp_path, layout):
    out = tmp_path / "changed.json"
    patch = tmp_path / "patch.tcl"
    command = [sys.executable, SCRIPT, "--top", "top",
               "--released", os.path.join(CASES, "eco_patch_released.v"),
               "--patched", os.path.join(CASES, "eco_patch_patched.v"),
               "--cells", kit("ECO_CELLS"), "--liberty", kit("ECO_LIBERTY"),
               "--out", str(out), "--patch", str(patch)]
    if layout:
        command += ["--layout", os.path.join(CASES, "eco_patch_layout.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(out.read_text()), patch.read_text()


def words(text):
    """The words of a Tcl list, braces taken off and inner braces removed."""
    result, depth, word = [], 0, ""
    for char in text.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                continue
        if char.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += char
    if word:
        result.append(word)
    return result


def flat(text):
    return " ".join(text.replace("{", " ").replace("}", " ").split())


def cells(patch):
    """Name, cell and pin references of each new cell in the patch."""
    block = re.search(r"set eco_cells \{\n(.*?)\n\}", patch, re.S).group(1)
    result = {}
    for line in block.splitlines():
        name, cell, pins = words(words(line)[0])
        pins = words(pins)
        result[name] = (cell, {pin: flat(reference) for pin, reference in zip(pins[::2], pins[1::2])})
    return result


def references(patch):
    """Every leaf that the new cells and endpoints read, as flat text."""
    found = set()
    for _, pins in cells(patch).values():
        found.update(reference for pin, reference in pins.items()
                     if not reference.startswith("new"))
    return found


def test_changed_endpoints(tmp_path):
    report, _ = run(tmp_path, layout=False)
    assert report["changed_instances"] == ["r_and", "r_busy", "r_proof", "r_rare", "r_wide"]
    assert report["changed_found_by_proof"] == 1
    assert report["unchanged_proved"] >= 1 and report["unchanged_on_random_values_only"] == 0


def test_without_layout_copies_every_cone(tmp_path):
    _, patch = run(tmp_path, layout=False)
    new = cells(patch)
    # r_and 2, r_wide 4, r_busy 2, r_proof 7
    assert len(new) == 15
    assert all(not reference.startswith("pin") for reference in references(patch))


def test_layout_nets_are_read(tmp_path):
    report, patch = run(tmp_path, layout=True)
    read = references(patch)
    # The AND of a and b (through the layout's input buffer) and both
    # three-input ANDs are read from the layout
    assert {"pin _10_ X", "pin _11_ X", "pin _12_ X"} <= read
    # The OR has six loads already, so it is copied
    assert "pin _14_ X" not in read
    kinds = [cell for cell, _ in cells(patch).values()]
    assert kinds.count("sg13g2_or2_1") == 1
    # The six-input AND is nearly constant on random values and is copied
    assert kinds.count("sg13g2_and2_1") == 1
    assert report["reused_nets"] >= 3


def test_matches_are_proved(tmp_path):
    # The layout's x ^ AND(i0..i14, !i15) equals the patched x ^ AND(i0..i15)
    # on the random values, on the same leaves, and differs when i0 to i14
    # are all 1: the proof must refuse it, and the AND tree is copied
    report, patch = run(tmp_path, layout=True)
    read = references(patch)
    assert "pin lp_x X" not in read and "pin lp_top X" not in read
    assert report["matches_disproved"] >= 1
    kinds = [cell for cell, _ in cells(patch).values()]
    assert kinds.count("sg13g2_xor2_1") >= 5


def test_endpoints_read_the_new_cones(tmp_path):
    _, patch = run(tmp_path, layout=True)
    block = re.search(r"set eco_endpoints \{\n(.*?)\n\}", patch, re.S).group(1)
    endpoints = [words(words(line)[0]) for line in block.splitlines()]
    endpoints = [(name, pin, flat(reference)) for name, pin, reference in endpoints]
    assert sorted(name for name, _, _ in endpoints) == ["r_and", "r_busy", "r_proof", "r_rare", "r_wide"]
    new = cells(patch)
    outputs = {pins["X"] for _, pins in new.values() if "X" in pins}
    assert all(reference in outputs for _, _, reference in endpoints)
