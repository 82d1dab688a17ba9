"""The functional ECO's patch script on small netlists (tests/cases/eco_patch).

Run by make unit-eco-patch, which passes the kit's cell models and Liberty in
ECO_CELLS and ECO_LIBERTY.
"""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "eco_patch")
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
               "--released", os.path.join(CASES, "released.v"),
               "--patched", os.path.join(CASES, "patched.v"),
               "--cells", kit("ECO_CELLS"), "--liberty", kit("ECO_LIBERTY"),
               "--out", str(out), "--patch", str(patch)]
    if layout:
        command += ["--layout", os.path.join(CASES, "layout.v")]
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


def test_changed_endpoints(tmp_path):
    report, _ = run(tmp_path, layout=False)
    assert report["changed_instances"] == ["r_and", "r_busy", "r_wide"]


def test_without_layout_copies_every_cone(tmp_path):
    _, patch = run(tmp_path, layout=False)
    new = cells(patch)
    kinds = sorted(cell for cell, _ in new.values())
    assert kinds == sorted(["sg13g2_and2_1", "sg13g2_xor2_1", "sg13g2_and3_1", "sg13g2_and3_1",
                            "sg13g2_and2_1", "sg13g2_xor2_1", "sg13g2_or2_1", "sg13g2_xor2_1"])
    assert "set eco_taps {}" in patch


def test_layout_nets_are_read_through_taps(tmp_path):
    report, patch = run(tmp_path, layout=True)
    new = cells(patch)
    taps = {name: pins for name, (cell, pins) in new.items() if "tap_" in name}
    assert sorted(pins["A"] for pins in taps.values()) == ["pin _10_ X", "pin _11_ X", "pin _12_ X"]
    assert all(new[name][0] == "sg13g2_buf_1" for name in taps)
    assert report["reused_nets"] == 3
    copied = sorted(cell for name, (cell, _) in new.items() if name not in taps)
    # The six-input AND and the OR are copied; the three-input ANDs and the
    # AND of a and b are not
    assert copied == sorted(["sg13g2_xor2_1", "sg13g2_and2_1", "sg13g2_xor2_1",
                             "sg13g2_or2_1", "sg13g2_xor2_1"])
    line = re.search(r"set eco_taps \{(.*)\}", patch).group(1)
    assert sorted(line.split()) == sorted(taps)


def test_endpoints_read_the_new_cones(tmp_path):
    _, patch = run(tmp_path, layout=True)
    block = re.search(r"set eco_endpoints \{\n(.*?)\n\}", patch, re.S).group(1)
    endpoints = [words(words(line)[0]) for line in block.splitlines()]
    endpoints = [(name, pin, flat(reference)) for name, pin, reference in endpoints]
    assert sorted(name for name, _, _ in endpoints) == ["r_and", "r_busy", "r_wide"]
    new = cells(patch)
    outputs = {pins["X"] for _, pins in new.values() if "X" in pins}
    assert all(reference in outputs for _, _, reference in endpoints)
