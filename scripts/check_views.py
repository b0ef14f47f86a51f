#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

# A model written with both corners loaded takes the slow corner's clock-to-output delays, which
# hides hold at the top, so the fast model's shortest one must be clearly below the slow one's.
FAST_RATIO = 0.9

failures = 0


def result(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures += 1


def liberty_units(text):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise ValueError("no time_unit")
    return 1.0 if match.group(1) == "ps" else 1000.0


def liberty_cell(text, cell):
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise ValueError(f"no cell {cell}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    raise ValueError(f"cell {cell} is not closed")


def liberty_pins(body):
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', body))


def clock_to_output(body, scale):
    delays = []
    for arc in re.split(r'\btiming\s*\(\s*\)', body)[1:]:
        if not re.search(r'timing_type\s*:\s*(rising|falling)_edge\s*;', arc):
            continue
        for table in re.findall(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)', arc):
            delays += [float(value) * scale for value in re.findall(r'[-+0-9.eE]+', table)]
    return delays


def lef_pins(text, cell):
    match = re.search(r'^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$' % (re.escape(cell), re.escape(cell)), text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {cell}")
    return set(re.findall(r'^\s*PIN\s+(\S+)', match.group(1), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--cell", default="rra")
    parser.add_argument("--gds", action="store_true")
    args = parser.parse_args()
    views = args.views
    cell = args.cell

    # every view present
    names = [f"{cell}.lef", f"{cell}.v", f"{cell}_power.v"]
    names += [f"{cell}_{corner}.spef" for corner in CORNERS]
    names += [f"{cell}_{mode}.sdc" for mode in args.modes]
    names += [f"work/{cell}_{mode}_model.sdc" for mode in args.modes]
    names += [f"{cell}_{mode}_{corner}.lib" for mode in args.modes for corner in CORNERS]
    if args.gds:
        names.append(f"{cell}.gds")
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    result("files", not missing, f"{len(names) - len(missing)} of {len(names)} present" +
           (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        return

    # abstract and netlists
    try:
        pins = lef_pins((views / f"{cell}.lef").read_text(), cell)
        result("lef", len(pins) > 0, f"MACRO {cell} with {len(pins)} pins")
    except ValueError as error:
        result("lef", False, str(error))
        pins = set()
    for name in (f"{cell}.v", f"{cell}_power.v"):
        text = (views / name).read_text()
        found = re.search(r'^module\s+%s\b' % re.escape(cell), text, re.M) and "endmodule" in text
        result(f"netlist/{name}", bool(found), f"module {cell}" if found else f"no complete module {cell}")
    powered = (views / f"{cell}_power.v").read_text()
    result("netlist/supplies", "VDD" in powered and "VSS" in powered,
           f"VDD and VSS in {cell}_power.v")

    # parasitics
    for corner in CORNERS:
        text = (views / f"{cell}_{corner}.spef").read_text()
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', text, re.M)
        nets = len(re.findall(r'^\*D_NET\s', text, re.M))
        ok = design is not None and design.group(1) == cell and nets > 0
        result(f"spef/{corner}", ok, f"design {design.group(1) if design else 'missing'}, {nets} nets")

    # the timing models are written without driving cells
    for mode in args.modes:
        text = (views / f"work/{cell}_{mode}_model.sdc").read_text()
        count = len(re.findall(r'\bset_driving_cell\b', text))
        result(f"sdc/{mode}", count == 0 and "create_clock" in text,
               f"{count} set_driving_cell in the model's copy")

    # timing models: pins as in the abstract, and each corner's own delays
    for mode in args.modes:
        shortest = {}
        for corner in CORNERS:
            name = f"{cell}_{mode}_{corner}.lib"
            try:
                text = (views / name).read_text()
                body = liberty_cell(text, cell)
                delays = clock_to_output(body, liberty_units(text))
            except ValueError as error:
                result(f"liberty/{mode}/{corner}", False, f"{name}: {error}")
                continue
            model_pins = liberty_pins(body)
            result(f"liberty/{mode}/{corner}/pins", model_pins == pins,
                   f"{len(model_pins)} pins, {len(model_pins ^ pins)} differ from the abstract")
            result(f"liberty/{mode}/{corner}/arcs", len(delays) > 0, f"{len(delays)} clock-to-output delays")
            if delays:
                shortest[corner] = min(delays)
        if len(shortest) == len(CORNERS):
            ratio = shortest["fast"] / shortest["slow"]
            result(f"liberty/{mode}/corners", ratio <= FAST_RATIO,
                   f"shortest clock-to-output {shortest['fast']:.1f} ps fast, {shortest['slow']:.1f} ps slow, "
                   f"ratio {ratio:.2f} (at most {FAST_RATIO})")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        result("run", False, f"{type(error).__name__}: {error}")
    print(f"views: {'FAIL' if failures else 'PASS'}, {failures} failed")
    sys.exit(1 if failures else 0)
