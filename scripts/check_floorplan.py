#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification and the locked limits
TARGET_UTILIZATION = 54.0
TARGET_ASPECT = 4.0
TARGET_TOP_LAYER = "Metal5"
TARGET_TOP_SUPPLY_LAYER = "TopMetal1"
CHIP_SUPPLY_LAYER = "TopMetal2"
CORE_CHAINS = 8
APB_CHAINS = 1
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

NORTH_ROW = ["u_ifft_buf0", "u_pfb_coef", "u_pfb_bank0", "u_pfb_bank1"]
SOUTH_ROW = ["u_context", "u_ifft_buf1", "u_pfb_bank2", "u_pfb_bank3"]
SYMBOL_BUFFER = "u_symbol_buffer"

# Derivative D in the 2,400 um slot
D_UTILIZATION = 60.0
D_ASPECT = 3.6
D_ROWS = 175
D_SITES = 4958
D_SOUTH_ROW = ["u_context", "u_pfb_bank2", "u_pfb_bank3"]
D_STACKED = "u_ifft_buf1"

# Macro plans known to the check
# Settings written before MACRO_PLAN existed are A's.
PLANS = {"flow/macros_a.tcl": "a", "flow/macros_d.tcl": "d"}
PIN_SIDES = [
    (r"bst_.*", "west"),
    (r"iq_.*", "east"),
    (r"apb_.*|pclk|presetn", "north"),
    (r"clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "south"),
]


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# Settings files in the flow's order, each overriding the ones before
def read_settings_files(paths):
    settings = {}
    for path in paths:
        settings.update(read_settings(path))
    return settings


# Numbers of a setting, such as the four corners of DIE_AREA
def setting_numbers(settings, name, count):
    try:
        numbers = [float(word) for word in settings[name].split()]
    except (KeyError, ValueError):
        raise InputError(f"no numeric {name} in the settings")
    if len(numbers) != count:
        raise InputError(f"{name} holds {len(numbers)} numbers, {count} expected")
    return numbers


def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_text(box):
    return " ".join(f"{value:.2f}" for value in box)


# Facts from the database, run inside openroad -python
def dump_facts(database, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]

    def property_value(name):
        found = odb.dbDoubleProperty.find(block, name)
        return found.getValue() if found else None

    facts = {
        "database": database,
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "start_cell_area": property_value("start_cell_area"),
        "start_macro_area": property_value("start_macro_area"),
    }

    # Macros with the edge that their signal pins face
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        outline = box(inst.getBBox())
        pin_y = [(shape.yMin() + shape.yMax()) / 2
                 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
                 for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        low_pins = sum(pin_y) / len(pin_y) < master.getHeight() / 2
        flipped = inst.getOrient() in ("MX", "R180")
        faces = "south" if low_pins != flipped else "north"
        wrapper = inst.getName().split(".")[-2]
        macros[wrapper] = {
            "instance": inst.getName(),
            "master": master.getName(),
            "box": outline,
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "pins_face": faces,
        }
    facts["macros"] = macros

    # Standard cells within the keep-out and rows under macros
    halo = float(read_settings(os.path.join(ROOT, "flow", "settings.mk"))["MACRO_HALO"])
    keep_outs = [[m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo]
                 for m in macros.values()]

    facts["cells_in_keep_out"] = sorted(
        inst.getName() for inst in block.getInsts()
        if not inst.getMaster().isBlock() and any(overlaps(box(inst.getBBox()), zone) for zone in keep_outs))[:20]
    facts["rows_in_keep_out"] = sum(1 for row in block.getRows()
                                    if any(overlaps(box(row.getBBox()), zone) for zone in keep_outs))

    # Cells in the strip along each macro's pin edge
    # The area of every cell but fill within PIN_STRIP of the pin edge, and
    # the area of the rows there, for a database in which the strips' density
    # caps were taken off.
    strip = float(read_settings(os.path.join(ROOT, "flow", "settings.mk"))["PIN_STRIP"])

    def overlap_area(first, second):
        width = min(first[2], second[2]) - max(first[0], second[0])
        height = min(first[3], second[3]) - max(first[1], second[1])
        return width * height if width > 0 and height > 0 else 0.0

    pin_strips = {}
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        zone = [x0, y0 - strip, x1, y0] if macro["pins_face"] == "south" else [x0, y1, x1, y1 + strip]
        cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.getMaster().getType() != "CORE_SPACER" and overlaps(box(inst.getBBox()), zone)]
        pin_strips[name] = {
            "box": zone,
            "cells": len(cells),
            "cell_area": sum(overlap_area(box(inst.getBBox()), zone) for inst in cells),
            "row_area": sum(overlap_area(box(row.getBBox()), zone) for row in block.getRows()),
        }
    facts["pin_strips"] = pin_strips

    # Rows by their height in the core
    # The rows are cut under the macros, so a row line is the set of
    # segments at one height.
    lines = {}
    off_grid = 0
    site_width = site_height = None
    core_box = block.getCoreArea()
    for row in block.getRows():
        site = row.getSite()
        site_width, site_height = site.getWidth(), site.getHeight()
        outline = row.getBBox()
        lines.setdefault(outline.yMin(), []).append((outline.xMin(), outline.xMax(), row.getSiteCount()))
        if (outline.xMin() - core_box.xMin()) % site_width or (outline.yMin() - core_box.yMin()) % site_height:
            off_grid += 1
    if lines:
        facts["rows"] = {
            "lines": len(lines),
            "segments": sum(len(segments) for segments in lines.values()),
            "sites": sum(count for segments in lines.values() for _, _, count in segments),
            "site_width": site_width / dbu,
            "site_height": site_height / dbu,
            "bottom": min(lines) / dbu,
            "top": (max(lines) + site_height) / dbu,
            "west": min(x0 for segments in lines.values() for x0, _, _ in segments) / dbu,
            "east": max(x1 for segments in lines.values() for _, x1, _ in segments) / dbu,
            "widest_sites": max((max(x1 for _, x1, _ in segments) - min(x0 for x0, _, _ in segments)) // site_width
                                for segments in lines.values()),
            "off_grid": off_grid,
        }
    else:
        facts["rows"] = None
    facts["blockages"] = [{"box": box(blockage.getBBox()), "soft": blockage.isSoft(),
                           "max_density": blockage.getMaxDensity()} for blockage in block.getBlockages()]

    # Ports with the die edge they sit on
    die = facts["die"]
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pin = box(shape)
                distance = {"west": pin[0] - die[0], "east": die[2] - pin[2],
                            "south": pin[1] - die[1], "north": die[3] - pin[3]}
                ports[bterm.getName()] = {"side": min(distance, key=distance.get), "box": pin,
                                          "layer": shape.getTechLayer().getName()}
    facts["ports"] = ports

    # Layers of a routed wire, both layers of each via included
    def wire_layers(wire):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layers = set()
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                return layers
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layers.add(decoder.getLayer().getName())
            elif opcode == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
                layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}

    # Layers used by signal and supply wiring
    signal_layers = set()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
        elif net.getWire() is not None:
            signal_layers |= wire_layers(net.getWire())
    facts["signal_wire_layers"] = sorted(signal_layers)
    facts["supply_wire_layers"] = sorted(supply_layers)
    facts["supply_pin_layers"] = sorted({shape.getTechLayer().getName()
                                         for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                                         for bpin in bterm.getBPins() for shape in bpin.getBoxes()})

    # Clock domain of a flop, traced through gates and buffers to a port
    def clock_root(iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = list(net.getBTerms())
            if bterms:
                return bterms[0].getName()
            drivers = [load for load in net.getITerms() if load.isOutputSignal()]
            if not drivers:
                return None
            gate = drivers[0].getInst()
            source = gate.findITerm("CLK") or gate.findITerm("A")
            if source is None:
                return None
            net = source.getNet()
        return None

    # Loads reached from a net through buffers and inverters
    def reached(net):
        scan_pins = []
        ports = []
        inversions = {}
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            ports += [(bterm.getName(), inverted) for bterm in current.getBTerms()
                      if bterm.getIoType() == "OUTPUT"]
            for load in current.getITerms():
                if load.isOutputSignal():
                    continue
                gate = load.getInst()
                master = gate.getMaster().getName()
                if load.getMTerm().getName() == "SCD":
                    scan_pins.append(load)
                    inversions[gate.getName()] = inverted
                elif re.match(r"sg13g2_(buf|dlygate|inv)", master):
                    output = [term for term in gate.getITerms() if term.isOutputSignal()]
                    if output:
                        pending.append((output[0].getNet(), inverted ^ master.startswith("sg13g2_inv")))
        return scan_pins, ports, inversions

    # Follow each chain from its scan_in through SCD pins to a scan_out
    # Spare flops (spare_*) stand unconnected for later changes, so they are
    # counted apart and not held to a chain.
    scan_cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    flops = [inst for inst in scan_cells if not inst.getName().startswith("spare_")]
    facts["spare_flops"] = len(scan_cells) - len(flops)
    chains = []
    stitched = set()
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        members = []
        domains = set()
        inverted = 0
        ending = []
        while net is not None:
            scan_pins, ports, inversions = reached(net)
            if len(scan_pins) != 1 or scan_pins[0].getInst().getName() in stitched:
                ending = [name for name, _ in ports]
                inverted += sum(flag for _, flag in ports)
                break
            flop = scan_pins[0].getInst()
            members.append(flop.getName())
            stitched.add(flop.getName())
            inverted += inversions[flop.getName()]
            domains.add(clock_root(flop.findITerm("CLK")))
            net = flop.findITerm("Q").getNet()
        chains.append({"scan_in": f"scan_in[{index}]", "scan_out": ending if members else [],
                       "length": len(members), "inversions": inverted,
                       "domains": sorted(str(domain) for domain in domains),
                       "first": members[0] if members else None, "last": members[-1] if members else None})
        index += 1
    facts["chains"] = chains
    facts["scan_flops"] = len(flops)
    facts["unstitched_flops"] = sorted(flop.getName() for flop in flops if flop.getName() not in stitched)[:20]
    facts["unstitched_count"] = sum(1 for flop in flops if flop.getName() not in stitched)
    facts["plain_flops"] = sorted(inst.getName() for inst in block.getInsts()
                                  if re.match(r"sg13g2_(df|dlh|dll)", inst.getMaster().getName()))[:20]

    with open(out_path, "w") as handle:
        json.dump(facts, handle, indent=1, sort_keys=True)


class Checker:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(f"  {'pass' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses += 1


def run_checks(facts, settings):
    result = Checker()
    check = result.check
    plan_path = settings.get("MACRO_PLAN", "flow/macros_a.tcl")
    if plan_path not in PLANS:
        raise InputError(f"no plan known for MACRO_PLAN {plan_path}")
    plan = PLANS[plan_path]
    target_utilization = D_UTILIZATION if plan == "d" else TARGET_UTILIZATION
    target_aspect = D_ASPECT if plan == "d" else TARGET_ASPECT
    core = facts["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    print("settings")
    check(float(settings["CORE_UTILIZATION"]) == target_utilization,
          f"starting utilization setting {settings['CORE_UTILIZATION']}% (target {target_utilization:g}%)")
    check(float(settings["CORE_ASPECT_RATIO"]) == target_aspect,
          f"aspect ratio setting {settings['CORE_ASPECT_RATIO']} (target {target_aspect:g})")
    check(settings["MAX_ROUTING_LAYER"] == TARGET_TOP_LAYER,
          f"top routing layer {settings['MAX_ROUTING_LAYER']} (target {TARGET_TOP_LAYER})")
    check(settings["MIN_ROUTING_LAYER"] in LAYERS and
          LAYERS.index(settings["MIN_ROUTING_LAYER"]) <= LAYERS.index(settings["MAX_ROUTING_LAYER"]),
          f"bottom routing layer {settings['MIN_ROUTING_LAYER']}")
    check(int(settings["SCAN_CORE_CHAINS"]) == CORE_CHAINS and int(settings["SCAN_APB_CHAINS"]) == APB_CHAINS,
          f"chains {settings['SCAN_CORE_CHAINS']} core and {settings['SCAN_APB_CHAINS']} APB "
          f"(target {CORE_CHAINS} and {APB_CHAINS})")

    print("outline")
    fixed_die = setting_numbers(settings, "DIE_AREA", 4)
    fixed_core = setting_numbers(settings, "CORE_AREA", 4)
    check(same_box(facts["die"], fixed_die), f"die {box_text(facts['die'])} um (DIE_AREA {box_text(fixed_die)})")
    check(same_box(core, fixed_core), f"core {box_text(core)} um (CORE_AREA {box_text(fixed_core)})")
    aspect = core_width / core_height
    check(abs(aspect - target_aspect) <= 0.02 * target_aspect,
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
    if plan == "d":
        check_rows(facts, check)

    # Hold the netlist to the utilization that sized the fixed core
    # The start area is the one the floorplan stage keeps with the database:
    # every cell and macro after tie repair, buffer removal and scan
    # replacement.
    if facts.get("start_cell_area") is None or facts.get("start_macro_area") is None:
        raise InputError("no start_cell_area or start_macro_area in the database")
    start_area = facts["start_cell_area"] + facts["start_macro_area"]
    fixed_area = (fixed_core[2] - fixed_core[0]) * (fixed_core[3] - fixed_core[1])
    utilization = 100.0 * start_area / fixed_area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = setting_numbers(settings, "CORE_UTILIZATION_TOLERANCE", 1)[0]
    check(abs(utilization - target) <= tolerance,
          f"starting utilization {utilization:.2f}% ({start_area:,.0f} of {fixed_area:,.0f} um2, "
          f"target {target:g}% within {tolerance:g} points)")

    # Macros, channels, keep-outs and pins of the plan
    check_layout = check_plan_d if plan == "d" else check_plan_a
    if not check_layout(facts, settings, check):
        return result.misses + 1

    print("routing layers")
    top = LAYERS.index(settings["MAX_ROUTING_LAYER"])
    above = [layer for layer in facts["signal_wire_layers"] if layer not in LAYERS[:top + 1]]
    check(not above, f"no signal wire above {settings['MAX_ROUTING_LAYER']} {above}")
    check(CHIP_SUPPLY_LAYER not in facts["supply_wire_layers"],
          f"supply wires on {', '.join(facts['supply_wire_layers'])}, none on {CHIP_SUPPLY_LAYER}")
    check(facts["supply_pin_layers"] == [TARGET_TOP_SUPPLY_LAYER],
          f"supply pins on {', '.join(facts['supply_pin_layers'])}")

    print("scan chains")
    chains = facts["chains"]
    planned = int(settings["SCAN_CORE_CHAINS"]) + int(settings["SCAN_APB_CHAINS"])
    check(len(chains) == planned, f"{len(chains)} chains, {planned} planned")
    check(not facts["plain_flops"], f"every flip-flop a scan flop {facts['plain_flops'][:3]}")
    check(facts["unstitched_count"] == 0,
          f"{facts['unstitched_count']} of {facts['scan_flops']} scan flops outside a chain {facts['unstitched_flops'][:3]}"
          + (f", {facts['spare_flops']} spare flops apart" if facts.get("spare_flops") else ""))
    core_lengths = []
    for index, chain in enumerate(chains):
        domain = "clk" if index < int(settings["SCAN_CORE_CHAINS"]) else "pclk"
        ends = chain["scan_out"] == [f"scan_out[{index}]"]
        check(chain["length"] > 0 and ends,
              f"chain {index}: {chain['length']} flops from {chain['scan_in']} to {', '.join(chain['scan_out']) or 'nothing'}")
        check(chain["domains"] == [domain], f"chain {index} within {domain} ({', '.join(chain['domains'])})")
        check(chain.get("inversions", 0) % 2 == 0, f"chain {index} passes {chain.get('inversions', 0)} inverters")
        check(chain["last"] is None or not re.search(r"\.stage1\$", chain["last"]),
              f"chain {index} ends on {chain['last']}, not a synchronizer's first stage")
        if domain == "clk":
            core_lengths.append(chain["length"])
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1,
              f"core chains balanced ({min(core_lengths)} to {max(core_lengths)} flops)")
    return result.misses


# Macros, channels, keep-outs and pins of A's plan, the 4:1 outline
def check_plan_a(facts, settings, check):
    core = facts["core"]
    row_height = 3.78
    macros = facts["macros"]

    print("macros")
    expected = NORTH_ROW + SOUTH_ROW + [SYMBOL_BUFFER]
    check(sorted(macros) == sorted(expected), f"{len(macros)} memories found, {len(expected)} planned")
    if not all(name in macros for name in expected):
        return False
    for name in expected:
        macro = macros[name]
        check(macro["status"] in ("FIRM", "LOCKED"), f"{name} fixed ({macro['status']})")
    for name in NORTH_ROW:
        macro = macros[name]
        check(macro["orient"] == "R0" and macro["pins_face"] == "south",
              f"{name} {macro['orient']}, pins face {macro['pins_face']} (north row: R0, south)")
        check(core[3] - macro["box"][3] < row_height, f"{name} on the north edge")
    for name in SOUTH_ROW:
        macro = macros[name]
        check(macro["orient"] == "MX" and macro["pins_face"] == "north",
              f"{name} {macro['orient']}, pins face {macro['pins_face']} (south row: MX, north)")
        check(macro["box"][1] - core[1] < row_height, f"{name} on the south edge")
    symbol = macros[SYMBOL_BUFFER]
    context = macros["u_context"]
    check(symbol["orient"] == "R0" and symbol["pins_face"] == "south",
          f"{SYMBOL_BUFFER} {symbol['orient']}, pins face {symbol['pins_face']} (R0, south)")

    print("channels")
    channel = float(settings["MACRO_CHANNEL"])
    for row in (NORTH_ROW, SOUTH_ROW[:2], SOUTH_ROW[2:]):
        for west, east in zip(row, row[1:]):
            gap = macros[east]["box"][0] - macros[west]["box"][2]
            check(gap >= channel - 0.5, f"{west} to {east}: {gap:.2f} um")
    gap = symbol["box"][1] - context["box"][3]
    stack_gap = float(settings["STACK_GAP"])
    check(gap >= stack_gap - 0.5 and symbol["box"][0] < context["box"][2],
          f"u_context to {SYMBOL_BUFFER}: {gap:.2f} um (at least {stack_gap:g})")
    check(symbol["box"][0] - core[0] >= channel - 0.5,
          f"{SYMBOL_BUFFER} {symbol['box'][0] - core[0]:.2f} um from the west edge")
    check(core[2] - macros["u_pfb_bank1"]["box"][2] < 1.0, "north row packed against the east end")
    check(macros["u_ifft_buf1"]["box"][2] < macros["u_pfb_bank2"]["box"][0] - 2 * channel,
          "south pin gap between u_ifft_buf1 and u_pfb_bank2")

    print("keep-outs")
    check(not facts["cells_in_keep_out"],
          f"no cell within {settings['MACRO_HALO']} um of a macro {facts['cells_in_keep_out'][:3]}")
    check(facts["rows_in_keep_out"] == 0, f"{facts['rows_in_keep_out']} rows in a keep-out")
    kind, zones = channel_blockages(facts, settings)
    for row in (NORTH_ROW, SOUTH_ROW[:2], SOUTH_ROW[2:]):
        for west, east in zip(row, row[1:]):
            x0 = macros[west]["box"][2]
            x1 = macros[east]["box"][0]
            covered = any(zone[0] <= x0 + 0.5 and zone[2] >= x1 - 0.5 for zone in zones)
            check(covered, f"{kind} between {west} and {east}")
    check_strips(facts, settings, expected, check)

    print("pins")
    check_ports(facts, settings, check, west_floor=symbol["box"][3],
                east_span=(macros["u_pfb_bank3"]["box"][3], macros["u_pfb_bank1"]["box"][1]),
                north_limit=macros["u_ifft_buf0"]["box"][0],
                gap=(macros["u_ifft_buf1"]["box"][2], macros["u_pfb_bank2"]["box"][0]))
    return True


# Density cap along the pin edge of each macro
# A stepping that sets MACRO_PIN_DIODES takes the caps off at global route,
# so that its diodes stand beside the macro pins (flow/macro_diodes.tcl). A
# routed database of such a stepping is held to the cap by the cells that
# stand in each strip instead.
def check_strips(facts, settings, names, check):
    macros = facts["macros"]
    limit = float(settings["PIN_STRIP_DENSITY"])
    strips = [blockage for blockage in facts["blockages"] if not blockage["soft"] and blockage["max_density"] > 0]
    lifted = "MACRO_PIN_DIODES" in settings and bool(facts["signal_wire_layers"])
    for name in names:
        macro = macros[name]
        edge = macro["box"][1] if macro["pins_face"] == "south" else macro["box"][3]
        found = [strip for strip in strips if abs(strip["box"][3 if macro["pins_face"] == "south" else 1] - edge) < 0.5
                 and strip["box"][0] <= macro["box"][0] + 0.5 and strip["box"][2] >= macro["box"][2] - 0.5]
        if found or not lifted:
            check(bool(found) and all(strip["max_density"] <= limit for strip in found),
                  f"{name} pin edge capped at {limit:g}% density")
            continue
        measured = facts.get("pin_strips", {}).get(name)
        if measured is None or measured["row_area"] <= 0:
            raise InputError(f"no cell figures for the pin edge strip of {name}")
        density = 100.0 * measured["cell_area"] / measured["row_area"]
        check(density <= limit, f"{name} pin edge strip {density:.1f}% full with {measured['cells']} cells "
              f"(cap {limit:g}%, taken off at global route)")


# Signal pins on their planned edges, within their regions and layers
def check_ports(facts, settings, check, west_floor, east_span, north_limit, gap):
    ports = facts["ports"]
    misplaced = 0
    for name in sorted(ports):
        port = ports[name]
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        middle = (port["box"][0] + port["box"][2]) / 2
        height = (port["box"][1] + port["box"][3]) / 2
        placed = port["side"] == side
        if side == "west":
            placed = placed and height > west_floor
        if side == "east":
            placed = placed and east_span[0] < height < east_span[1]
        if side == "north":
            placed = placed and middle < north_limit
        if side == "south":
            placed = placed and gap[0] < middle < gap[1]
        layer_index = LAYERS.index(port["layer"]) if port["layer"] in LAYERS else len(LAYERS)
        if not placed or layer_index > LAYERS.index(settings["MAX_ROUTING_LAYER"]):
            misplaced += 1
            check(False, f"{name} on the {port['side']} edge at ({middle:.1f}, {height:.1f}) on {port['layer']} (planned {side})")
    check(misplaced == 0 and len(ports) > 0, f"{len(ports) - misplaced} of {len(ports)} signal pins on their planned edges and layers")


# Blockages that may fill a channel
# With CHANNEL_BLOCKAGE = hard the floorplan lays hard blockages there, and
# a soft one still keeps loose logic out, so either is taken.
def channel_blockages(facts, settings):
    if settings.get("CHANNEL_BLOCKAGE") == "hard":
        zones = [blockage["box"] for blockage in facts["blockages"]
                 if blockage["soft"] or blockage["max_density"] == 0]
        return "hard or soft blockage", zones
    return "soft blockage", [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]


# Rows of D's core, counted by height since the macros cut them
def check_rows(facts, check):
    rows = facts.get("rows")
    if not rows:
        raise InputError("no rows in the facts; read them again from the database")
    core = facts["core"]
    check(rows["lines"] == D_ROWS and abs(rows["bottom"] - core[1]) < 0.0005 and abs(rows["top"] - core[3]) < 0.0005,
          f"{rows['lines']} rows of {rows['site_height']:g} um from {rows['bottom']:.2f} to {rows['top']:.2f} um "
          f"(planned {D_ROWS})")
    check(rows["widest_sites"] == D_SITES and rows["west"] >= core[0] - 0.0005 and rows["east"] <= core[2] + 0.0005
          and rows["off_grid"] == 0,
          f"widest row {rows['widest_sites']} sites of {rows['site_width']:g} um, rows from {rows['west']:.2f} "
          f"to {rows['east']:.2f} um, {rows['off_grid']} of {rows['segments']} segments off the core's site grid "
          f"(planned {D_SITES})")


# Macros, channels, keep-outs and pins of D's plan, the 2,400 um slot
def check_plan_d(facts, settings, check):
    core = facts["core"]
    row_height = 3.78
    macros = facts["macros"]

    print("macros")
    expected = NORTH_ROW + D_SOUTH_ROW + [D_STACKED, SYMBOL_BUFFER]
    check(sorted(macros) == sorted(expected), f"{len(macros)} memories found, {len(expected)} planned")
    if not all(name in macros for name in expected):
        return False
    for name in expected:
        macro = macros[name]
        check(macro["status"] in ("FIRM", "LOCKED"), f"{name} fixed ({macro['status']})")
    for name in NORTH_ROW:
        macro = macros[name]
        check(macro["orient"] == "R0" and macro["pins_face"] == "south",
              f"{name} {macro['orient']}, pins face {macro['pins_face']} (north row: R0, south)")
        check(core[3] - macro["box"][3] < row_height, f"{name} on the north edge")
    for name in D_SOUTH_ROW:
        macro = macros[name]
        check(macro["orient"] == "MX" and macro["pins_face"] == "north",
              f"{name} {macro['orient']}, pins face {macro['pins_face']} (south row: MX, north)")
        check(macro["box"][1] - core[1] < row_height, f"{name} on the south edge")
    stacked = macros[D_STACKED]
    check(stacked["orient"] == "MX" and stacked["pins_face"] == "north",
          f"{D_STACKED} {stacked['orient']}, pins face {stacked['pins_face']} (under u_ifft_buf0: MX, north)")
    symbol = macros[SYMBOL_BUFFER]
    context = macros["u_context"]
    check(symbol["orient"] == "R0" and symbol["pins_face"] == "south",
          f"{SYMBOL_BUFFER} {symbol['orient']}, pins face {symbol['pins_face']} (R0, south)")
    overlapping = [f"{first} and {second}" for index, first in enumerate(expected) for second in expected[index + 1:]
                   if overlaps(macros[first]["box"], macros[second]["box"])]
    check(not overlapping, f"no two memories overlap {overlapping[:3]}")

    print("channels")
    channel = float(settings["MACRO_CHANNEL"])
    for row in (NORTH_ROW, D_SOUTH_ROW[1:]):
        for west, east in zip(row, row[1:]):
            gap = macros[east]["box"][0] - macros[west]["box"][2]
            check(gap >= channel - 0.5, f"{west} to {east}: {gap:.2f} um")

    # Hold u_ifft_buf1 to its stack
    # The plan drops its lower edge to a row boundary, so the gap is
    # IFFT_STACK_GAP or up to one row more.
    upper = macros["u_ifft_buf0"]
    gap = upper["box"][1] - stacked["box"][3]
    stack_gap = setting_numbers(settings, "IFFT_STACK_GAP", 1)[0]
    beside = stacked["box"][0] < upper["box"][2] and upper["box"][0] < stacked["box"][2]
    check(beside and stack_gap - 0.5 <= gap <= stack_gap + row_height + 0.5,
          f"{D_STACKED} to u_ifft_buf0: {gap:.2f} um, x {stacked['box'][0]:.2f} under {upper['box'][0]:.2f} "
          f"(IFFT_STACK_GAP {stack_gap:g} to {stack_gap + row_height:g})")
    gap = symbol["box"][1] - context["box"][3]
    west_gap = float(settings["STACK_GAP"])
    check(gap >= west_gap - 0.5 and symbol["box"][0] < context["box"][2],
          f"u_context to {SYMBOL_BUFFER}: {gap:.2f} um (at least {west_gap:g})")
    check(symbol["box"][0] - core[0] >= channel - 0.5,
          f"{SYMBOL_BUFFER} {symbol['box'][0] - core[0]:.2f} um from the west edge")
    check(core[2] - macros["u_pfb_bank1"]["box"][2] < 1.0, "north row packed against the east end")
    check(context["box"][0] - core[0] < 1.0, "u_context at the west end")
    check(core[2] - macros["u_pfb_bank3"]["box"][2] < 1.0, "u_pfb_bank3 at the east end")
    pin_gap = (context["box"][2], macros["u_pfb_bank2"]["box"][0])
    inside = [name for name in expected if macros[name]["box"][1] - core[1] < row_height
              and macros[name]["box"][0] < pin_gap[1] and macros[name]["box"][2] > pin_gap[0]]
    check(pin_gap[0] < pin_gap[1] - 2 * channel and not inside,
          f"south pin gap between u_context and u_pfb_bank2, {pin_gap[1] - pin_gap[0]:.2f} um {inside}")

    print("keep-outs")
    check(not facts["cells_in_keep_out"],
          f"no cell within {settings['MACRO_HALO']} um of a macro {facts['cells_in_keep_out'][:3]}")
    check(facts["rows_in_keep_out"] == 0, f"{facts['rows_in_keep_out']} rows in a keep-out")
    kind, zones = channel_blockages(facts, settings)
    for row in (NORTH_ROW, D_SOUTH_ROW[1:]):
        for west, east in zip(row, row[1:]):
            x0 = macros[west]["box"][2]
            x1 = macros[east]["box"][0]
            y0 = max(macros[west]["box"][1], macros[east]["box"][1])
            y1 = min(macros[west]["box"][3], macros[east]["box"][3])
            covered = any(zone[0] <= x0 + 0.5 and zone[2] >= x1 - 0.5 and zone[1] <= y0 + 0.5 and zone[3] >= y1 - 0.5
                          for zone in zones)
            check(covered, f"{kind} between {west} and {east}")
    check_strips(facts, settings, expected, check)

    print("pins")
    check_ports(facts, settings, check, west_floor=symbol["box"][3],
                east_span=(macros["u_pfb_bank3"]["box"][3], macros["u_pfb_bank1"]["box"][1]),
                north_limit=upper["box"][0],
                gap=pin_gap)
    return True


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("design", nargs="?", default=os.path.join(ROOT, "build", "flow", "a", "3_place.odb"),
                        help="placed database, facts file, or a folder with facts.json and settings.mk "
                        "(then settings_c.mk and settings_d.mk where the folder has them)")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(ROOT, "flow", "settings.mk")],
                        help="settings files, read in this order, each overriding the ones before")
    parser.add_argument("--write-facts", help="keep the facts read from the database in this file")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the design is rejected, for a case with planted faults")
    parser.add_argument("--dump", nargs=2, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump_facts(*args.dump)
        return 0

    design = args.design
    settings_paths = args.settings
    if os.path.isdir(design):
        if os.path.exists(os.path.join(design, "facts.json")):
            if os.path.exists(os.path.join(design, "settings.mk")):
                settings_paths = [os.path.join(design, name)
                                  for name in ("settings.mk", "settings_c.mk", "settings_d.mk")
                                  if os.path.exists(os.path.join(design, name))]
            design = os.path.join(design, "facts.json")
        else:
            design = os.path.join(design, "3_place.odb")
    missing = [path for path in [design] + settings_paths if not os.path.exists(path)]
    if missing:
        print(f"check_floorplan: missing {missing[0]}")
        return 2

    # Read the database through OpenROAD's Python
    if design.endswith(".odb"):
        print(f"reading {design}")
        facts_path = args.write_facts or tempfile.mkstemp(suffix=".json")[1]
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--dump", design, facts_path]
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        if run.returncode != 0:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print("check_floorplan: could not read the database")
            return 2
        design = facts_path

    with open(design) as handle:
        facts = json.load(handle)
    settings = read_settings_files(settings_paths)
    print(f"checking {facts.get('database', design)} against "
          f"{', then '.join(os.path.relpath(path, ROOT) for path in settings_paths)}")
    try:
        misses = run_checks(facts, settings)
    except InputError as error:
        print(f"check_floorplan: {error}")
        return 2
    print(f"floorplan check: {misses} miss{'es' if misses != 1 else ''}")
    if args.expect_fail:
        print("floorplan check: rejected as expected" if misses else "floorplan check: accepted a case that must fail")
        return 0 if misses else 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
