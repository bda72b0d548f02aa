#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "lacewing_mctx"
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
VIEWS = [".gds", ".lef", ".v", "_pg.v", "_func.sdc", "_shift.sdc", "_func_resolved.sdc"] + \
    [f"_{corner}{kind}" for corner in CORNERS for kind in (".lib", ".spef")]
CLOCK_PINS = {"clk": "core_clk", "pclk": "apb_clk"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FAST_LIMIT = 0.75
OUTPUT_GROUP = re.compile(r"iq_(valid|i\[\d+\]|q\[\d+\])$")


class Checker:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(f"  {'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# Port bits of the RTL top
def rtl_ports(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    header = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, high, low, name in re.findall(
            r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        for bit in bits(name, int(high) if high else None, int(low) if low else None):
            ports[bit] = direction
    return ports


# Die of a DEF, or of a database through OpenROAD's Python
def dump_die(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    print(f"die {(die.xMax() - die.xMin()) / dbu} {(die.yMax() - die.yMin()) / dbu}")


def read_die(path):
    if path.endswith(".odb"):
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump-die", path]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        found = re.search(r"^die (\S+) (\S+)$", run.stdout, re.M)
        if run.returncode != 0 or not found:
            raise RuntimeError(f"could not read the die of {path}: {run.stdout[-500:]}{run.stderr[-500:]}")
        return float(found.group(1)), float(found.group(2))
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise RuntimeError(f"no UNITS or DIEAREA in {path}")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / dbu, (y1 - y0) / dbu


# Macros of a LEF with their size, pins and obstruction layers
def read_lef(path):
    with open(path) as handle:
        tokens = re.sub(r"#.*", "", handle.read()).split()
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if macro is None:
            if token == "MACRO":
                macro = {"name": tokens[index + 1], "size": None, "pins": {}, "obstructions": set()}
                macros[macro["name"]] = macro
                index += 1
        elif pin is not None:
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layers"].add(tokens[index + 1])
            elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == pin["name"]:
                pin = None
                index += 1
        elif section == "OBS":
            if token == "LAYER":
                layer = tokens[index + 1]
            elif token == "RECT" and layer:
                macro["obstructions"].add(layer)
            elif token == "END":
                section = None
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = {"name": tokens[index + 1], "use": "SIGNAL", "direction": None, "layers": set()}
            macro["pins"][pin["name"]] = pin
            index += 1
        elif token == "OBS":
            section = "OBS"
        elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro["name"]:
            macro = None
            index += 1
        index += 1
    return macros


# Cells of a Liberty file with their pins and timing arcs
LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?P<list>[^)]*)\)\s*;')


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            entry = {"kind": kind, "name": argument, "attributes": {}}
            if kind == "cell":
                cells[argument] = {"pins": {}, "pg_pins": {}}
            elif kind in ("pin", "pg_pin") and any(item["kind"] == "cell" for item in stack):
                cell = next(item for item in reversed(stack) if item["kind"] == "cell")
                entry["pin"] = {"arcs": []}
                cells[cell["name"]]["pins" if kind == "pin" else "pg_pins"][argument] = entry["pin"]
            elif kind == "timing":
                entry["arc"] = {}
                pin = next((item for item in reversed(stack) if item["kind"] == "pin"), None)
                if pin:
                    pin["pin"]["arcs"].append(entry["arc"])
            elif kind == "cell_rise":
                entry["values"] = True
            stack.append(entry)
        elif match.group("close"):
            if stack:
                stack.pop()
        elif match.group("name"):
            if not stack:
                continue
            name = match.group("name")
            value = match.group("value").strip('"')
            top = stack[-1]
            if "pin" in top:
                top["pin"][name] = value
            elif "arc" in top:
                top["arc"][name] = value
        elif match.group("complex") == "values" and stack and stack[-1].get("values"):
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group("list"))]
            arc = next((item for item in reversed(stack) if item["kind"] == "timing"), None)
            if arc is not None and numbers:
                arc["arc"]["cell_rise"] = numbers
    return cells


# Port bits of a Verilog module header and declarations
def netlist_ports(path):
    ports = {}
    fill = 0
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"module\s+{re.escape(DESIGN)}\s*\(", text)
    if not module:
        return None, 0
    body = text[module.end():]
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body[:200000], re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), int(high) if high else None, int(low) if low else None):
                ports[bit] = direction
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", body, re.M))
    return ports, fill


def count_nets(path):
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
    return nets


def gds_has_cell(path, name):
    record = name.encode()
    if len(record) % 2:
        record += b"\0"
    header = (len(record) + 4).to_bytes(2, "big") + b"\x06\x06" + record
    with open(path, "rb") as handle:
        return header in handle.read()


def compare_ports(check, what, found, expected):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    check(not missing, f"{what}: {len(expected) - len(missing)} of {len(expected)} ports present"
          + (f", missing {listed(missing)}" if missing else ""))
    check(not extra, f"{what}: no extra signal pin" + (f", found {listed(extra)}" if extra else ""))
    wrong = [name for name in set(found) & set(expected)
             if found[name] and found[name].lower() != expected[name]]
    check(not wrong, f"{what}: pin directions as in the RTL" + (f", not {listed(wrong)}" if wrong else ""))


def run_checks(folder, die, ports):
    result = Checker()
    check = result.check
    path = {view: os.path.join(folder, DESIGN + view) for view in VIEWS}

    print("files")
    present = {}
    for view in VIEWS:
        present[view] = os.path.isfile(path[view]) and os.path.getsize(path[view]) > 0
        check(present[view], f"{DESIGN}{view}")

    print("GDS")
    if present[".gds"]:
        check(gds_has_cell(path[".gds"], DESIGN), f"holds a cell {DESIGN}")

    print("LEF")
    if present[".lef"]:
        macros = read_lef(path[".lef"])
        check(list(macros) == [DESIGN], f"one macro {DESIGN} (found {', '.join(macros) or 'none'})")
        macro = macros.get(DESIGN) or (next(iter(macros.values())) if macros else None)
        if macro:
            size = macro["size"] or (0.0, 0.0)
            check(abs(size[0] - die[0]) < 0.005 and abs(size[1] - die[1]) < 0.005,
                  f"SIZE {size[0]:.2f} x {size[1]:.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")
            signals = {name: {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
                       for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            compare_ports(check, "LEF pins", signals, ports)
            off_layer = [name for name in signals if not macro["pins"][name]["layers"] & set(ROUTING_LAYERS)]
            check(not off_layer, f"signal pins on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}"
                  + (f", not {listed(off_layer)}" if off_layer else ""))
            for name, use in SUPPLY_PINS.items():
                pin = macro["pins"].get(name)
                check(pin is not None and pin["use"] == use and pin["layers"],
                      f"{name} a {use.lower()} pin" + (f" on {', '.join(sorted(pin['layers']))}" if pin else ", missing"))
            blocked = [layer for layer in ROUTING_LAYERS if layer not in macro["obstructions"]]
            check(not blocked, "obstructions on " + ", ".join(ROUTING_LAYERS)
                  + (f", none on {', '.join(blocked)}" if blocked else ""))

    print("Liberty")
    delays = {}
    for corner in CORNERS:
        view = f"_{corner}.lib"
        if not present[view]:
            continue
        cells = read_liberty(path[view])
        cell = cells.get(DESIGN)
        check(cell is not None, f"{corner}: cell {DESIGN} (found {', '.join(cells) or 'none'})")
        if cell is None:
            continue
        pins = {name: pin.get("direction") for name, pin in cell["pins"].items()}
        compare_ports(check, f"{corner} pins", pins, ports)
        for pin_name, clock in CLOCK_PINS.items():
            pin = cell["pins"].get(pin_name, {})
            check(pin.get("clock") == "true", f"{corner}: {pin_name} is the {clock} clock pin")
        for name, use in SUPPLY_PINS.items():
            kind = f"primary_{use.lower()}"
            check(cell["pg_pins"].get(name, {}).get("pg_type") == kind, f"{corner}: {name} a pg_pin of type {kind}")
        outputs = [name for name in ports if OUTPUT_GROUP.match(name)]
        missing = [name for name in outputs
                   if not any(arc.get("related_pin") == "clk" and arc.get("timing_type") == "rising_edge"
                              for arc in cell["pins"].get(name, {}).get("arcs", []))]
        check(not missing, f"{corner}: clk to output arcs on the {len(outputs)} iq outputs"
              + (f", none on {listed(missing)}" if missing else ""))
        delays[corner] = {name: arc["cell_rise"][0] for name, pin in cell["pins"].items()
                          for arc in pin["arcs"] if arc.get("timing_type") == "rising_edge" and "cell_rise" in arc}

    print("corners")
    if all(corner in delays for corner in CORNERS):
        slow, fast = (delays[corner] for corner in CORNERS)
        common = sorted(set(slow) & set(fast))
        check(bool(common), f"{len(common)} outputs with a clock-to-output arc at both corners")
        equal = [name for name in common if abs(slow[name] - fast[name]) < 1e-6]
        check(not equal, "fast clock-to-output differs from slow"
              + (f", equal on {len(equal)} ({listed(equal)})" if equal else ""))
        # Hold the fast arcs well below the slow ones
        # Cells of this kit are about twice as fast at the fast corner, and
        # a model written with both corners loaded lands within a few ps of
        # the slow one, on either side.
        slower = [name for name in common if fast[name] > FAST_LIMIT * slow[name]]
        check(not slower, f"fast clock-to-output at most {FAST_LIMIT:g} of slow"
              + (f", above on {len(slower)} ({listed(slower)})" if slower else ""))
        if common:
            ratio = sum(fast[name] / slow[name] for name in common if slow[name]) / len(common)
            print(f"        mean fast to slow ratio {ratio:.2f} over {len(common)} outputs")

    print("netlists")
    for view, supplies in ((".v", {}), ("_pg.v", {"VDD": "inout", "VSS": "inout"})):
        if not present[view]:
            continue
        found, fill = netlist_ports(path[view])
        check(found is not None, f"{DESIGN}{view}: module {DESIGN}")
        if found is None:
            continue
        compare_ports(check, f"{DESIGN}{view} ports", found, {**ports, **supplies})
        check(fill == 0, f"{DESIGN}{view}: no fill cells" + (f", found {fill}" if fill else ""))

    print("parasitics")
    for corner in CORNERS:
        view = f"_{corner}.spef"
        if present[view]:
            nets = count_nets(path[view])
            check(nets > 0, f"{corner}: {nets} *D_NET entries")

    print("constraints")
    for view in ("_func.sdc", "_shift.sdc", "_func_resolved.sdc"):
        if present[view]:
            with open(path[view]) as handle:
                text = handle.read()
            clocks = [clock for clock in CLOCK_PINS.values() if not re.search(rf"create_clock\s+-name\s+{clock}\b", text)]
            check(not clocks, f"{DESIGN}{view}: creates core_clk and apb_clk"
                  + (f", not {', '.join(clocks)}" if clocks else ""))
    # The timing models were written from the resolved constraints. A driving
    # cell there is counted into the models' arcs and added again by the
    # chip's own driver.
    view = "_func_resolved.sdc"
    if present[view]:
        with open(path[view]) as handle:
            text = handle.read()
        drivers = re.findall(r"^\s*set_driving_cell\b.*$", text, re.M)
        check(not drivers, f"{DESIGN}{view}: no driving cell on any input"
              + (f", found {len(drivers)}, first: {drivers[0].strip()}" if drivers else ""))
        check(re.search(r"^\s*set_input_transition\b", text, re.M) is not None,
              f"{DESIGN}{view}: an input transition in place of the driving cell")
    return result.misses


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of the block.")
    parser.add_argument("views", nargs="?", default=os.path.join(ROOT, "build", "views"), help="folder of the views")
    parser.add_argument("--die", help="final database (.odb) or DEF whose die the abstract must match")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", f"{DESIGN}.sv"))
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the views are rejected, for a case with planted faults")
    parser.add_argument("--dump-die", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_die:
        dump_die(args.dump_die)
        return 0

    for needed in (args.views, args.die, args.rtl):
        if not needed or not os.path.exists(needed):
            print(f"check_views: missing {needed or 'the --die database or DEF'}")
            return 2
    try:
        die = read_die(args.die)
        ports = rtl_ports(args.rtl)
    except (OSError, RuntimeError, AttributeError, subprocess.TimeoutExpired) as error:
        print(f"check_views: {error}")
        return 2

    print(f"checking {args.views} against {os.path.relpath(args.rtl, ROOT)} ({len(ports)} port bits) "
          f"and the die of {args.die}")
    misses = run_checks(args.views, die, ports)
    print(f"views check: {misses} miss{'es' if misses != 1 else ''}")
    if args.expect_fail:
        print("views check: rejected as expected" if misses else "views check: accepted a case that must fail")
        return 0 if misses else 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
