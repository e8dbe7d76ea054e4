#!/usr/bin/env python3
"""Holds the kit-update ECO's split of banned three-group gates to the kit's
logic: for each family in the split table of flow/eco.tcl (split_cells),
every banned drive of the family must equal, on all 512 input values, the
join cell fed by the two-group cell (A1 to B3) and the three-input cell
(C1 to C3) as the ECO wires them. The functions come from the installed
Liberty (LVT, SS). Exits non-zero on any mismatch, on a cell or function it
cannot find or read, or on a table it cannot parse."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

GROUPS = ("A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "C3")
FAMILIES = {
    "AO333": ("AO", ["AO333x1", "AO333x2"]),
    "AOI333": ("AO", ["AOI333xp33"]),
    "OA333": ("OA", ["OA333x1", "OA333x2"]),
    "OAI333": ("OA", ["OAI333xp33"]),
}


def split_table(path):
    text = Path(path).read_text()
    match = re.search(r"array set split_cells \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"check_eco_split: no split_cells table in {path}")
    table = {}
    for line in match.group(1).strip().splitlines():
        entry = re.fullmatch(r"\s*(\w+) \{(\w+) (\w+) (\w+)\}\s*", line)
        if not entry:
            sys.exit(f"check_eco_split: cannot read the table line '{line.strip()}' in {path}")
        table[entry.group(1)] = entry.groups()[1:]
    if set(table) != set(FAMILIES):
        sys.exit(f"check_eco_split: the table names {sorted(table)}, not {sorted(FAMILIES)}")
    return table


def functions(lib_dir):
    """{cell: {output pin: function}} of the LVT SS Liberty files."""
    found = {}
    paths = sorted(Path(lib_dir).glob("asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
    if not paths:
        sys.exit(f"check_eco_split: no LVT SS Liberty in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell \((\w+)_ASAP7_75t_L\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell and pin:
                    found.setdefault(cell, {})[pin] = match.group(1)
    return found


def evaluator(expression):
    tokens = re.findall(r"\s*([A-Za-z]\w*|[!*+()&|])", expression)
    if "".join(tokens) != expression.replace(" ", ""):
        sys.exit(f"check_eco_split: cannot read the function '{expression}'")
    words = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "(": "(", ")": ")"}
    names = sorted({token for token in tokens if token[0].isalpha()})
    code = "".join(words.get(token, f" v['{token}'] ") for token in tokens)
    compiled = compile(code, expression, "eval")
    return names, (lambda values: bool(eval(compiled, {}, {"v": values})))


def output_of(library, cell):
    pins = library.get(cell)
    if not pins or len(pins) != 1:
        sys.exit(f"check_eco_split: {cell} has no single output function in the Liberty")
    (pin, expression), = pins.items()
    return pin, evaluator(expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="the ECO script holding split_cells")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's Liberty files")
    arguments = parser.parse_args()
    table = split_table(arguments.eco)
    library = functions(arguments.lib_dir)
    failures = 0
    for family, (_, banned_cells) in FAMILIES.items():
        pair_cell, triple_cell, join_cell = table[family]
        _, (pair_pins, pair) = output_of(library, pair_cell)
        _, (triple_pins, triple) = output_of(library, triple_cell)
        _, (join_pins, join) = output_of(library, join_cell)
        if pair_pins != list(GROUPS[:6]) or triple_pins != ["A", "B", "C"] or join_pins != ["A", "B"]:
            sys.exit(f"check_eco_split: {family}: pins {pair_pins}, {triple_pins}, {join_pins} are not those the ECO wires")
        for banned in banned_cells:
            _, (pins, whole) = output_of(library, banned)
            if pins != sorted(GROUPS):
                sys.exit(f"check_eco_split: {banned} has inputs {pins}")
            wrong = 0
            for bits in itertools.product((False, True), repeat=9):
                values = dict(zip(GROUPS, bits))
                split = join({"A": pair(values),
                              "B": triple({"A": values["C1"], "B": values["C2"], "C": values["C3"]})})
                if split != whole(values):
                    wrong += 1
            verdict = "equal" if wrong == 0 else f"differs on {wrong} of 512 inputs"
            print(f"{banned}: {join_cell}({pair_cell}(A, B), {triple_cell}(C)) {verdict}")
            failures += wrong > 0
    if failures:
        sys.exit(f"check_eco_split: {failures} banned cells not matched by their split")
    print("check_eco_split: PASS")


if __name__ == "__main__":
    main()
