#!/usr/bin/env python3
"""Proof for the shift-mode exception on the D pins of the scan flops.

In shift, scan_en is 1, and the shift SDC drops the hold check into the D pin of every scan flop. That
holds only if no scan flop's next state depends on D while SE is 1. This script reads the next-state
function of every SDF cell from the kit's sequential Liberty files (every threshold voltage, every
corner) and evaluates it over all values of D, SE and SI: with SE = 1 the next state must not change
with D, and with SE = 0 it must not change with SI (which shows that the function was read). It
fails on any cell whose function it can't read.

    check_scan_function.py [LIBERTY ...]

Without arguments it reads $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib.
"""
import glob
import itertools
import os
import re
import sys

TOKEN = re.compile(r"\s*(!|\*|\+|\(|\)|[A-Za-z_][A-Za-z0-9_]*)")


def evaluate(expression, values):
    """Evaluate a Liberty Boolean expression (!, *, + and parentheses) for the given pin values."""
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable expression '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression '{expression}'")
            return value
        if token not in values:
            raise ValueError(f"unknown pin {token} in '{expression}'")
        return values[token]

    def conjunction():
        value = primary()
        while peek() == "*":
            take()
            value = primary() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() == "+":
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if index != len(tokens):
        raise ValueError(f"trailing tokens in '{expression}'")
    return result


def scan_cells(path):
    """Yield (cell, next_state) for every SDF cell of a Liberty file."""
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*next_state\s*:\s*\"(.*)\"\s*;", line)
            if match and cell and cell.startswith("SDF"):
                yield cell, match.group(1)


def main(paths):
    if not paths:
        root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        paths = sorted(glob.glob(f"{root}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib"))
    if not paths:
        print("FAIL no Liberty files found")
        return 1
    failures = 0
    checked = 0
    for path in paths:
        cells = list(scan_cells(path))
        if not cells:
            print(f"FAIL {os.path.basename(path)}: no scan cell with a next-state function")
            failures += 1
        for cell, function in cells:
            try:
                table = {}
                for d, se, si in itertools.product([False, True], repeat=3):
                    table[d, se, si] = evaluate(function, {"D": d, "SE": se, "SI": si})
            except ValueError as error:
                print(f"FAIL {cell} in {os.path.basename(path)}: {error}")
                failures += 1
                continue
            d_observed = any(table[False, True, si] != table[True, True, si] for si in (False, True))
            si_observed = any(table[d, False, False] != table[d, False, True] for d in (False, True))
            if d_observed:
                print(f"FAIL {cell} in {os.path.basename(path)}: with SE = 1 the next state depends on D: {function}")
                failures += 1
            elif si_observed:
                print(f"FAIL {cell} in {os.path.basename(path)}: with SE = 0 the next state depends on SI: {function}")
                failures += 1
            checked += 1
    if failures:
        print(f"check_scan_function: {failures} failed of {checked} cells")
        return 1
    print(f"check_scan_function: {checked} scan cells in {len(paths)} files, none observes D while SE = 1")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
