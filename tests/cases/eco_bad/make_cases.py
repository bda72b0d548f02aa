#!/usr/bin/env python3
"""Write the DEF pairs of the ECO change check."""

import copy
import os

out = os.path.dirname(os.path.abspath(__file__))
site, row = 960, 7560
cells = [("u_context.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", "FIXED", (20000, 60480), "N", "")]
for i in range(8):
    cells.append((f"u_regs.q\\[{i}\\]$_DFF_PN0_", "sg13g2_sdfrbpq_1", "PLACED", (400*site + 40*site*i, 2*row), "FS" , ""))
cells.append(("clkbuf_0_clk", "sg13g2_buf_16", "PLACED", (420*site, 4*row), "FS", "SOURCE TIMING"))
cells.append(("clkbuf_leaf_0_clk", "sg13g2_buf_16", "PLACED", (500*site, 3*row), "N", "SOURCE TIMING"))
cells.append(("u_regs.u_gate.u_cell", "sg13g2_slgcp_1", "PLACED", (460*site, 3*row), "N", ""))
logic = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_xor2_1", "sg13g2_inv_1", "sg13g2_buf_2"]
for i in range(36):
    r = 5 + i % 6
    cells.append((f"_{1200 + i}_", logic[i % len(logic)], "PLACED", (380*site + 17*site*(i // 6), r*row), "N" if r % 2 else "FS", ""))
cells.append(("hold7", "sg13g2_dlygate4sd3_1", "PLACED", (600*site, 4*row), "FS", "SOURCE TIMING"))
cells.append(("u_apb.prdata\\[3\\]$_DFF_PN0_", "sg13g2_sdfrbpq_2", "PLACED", (640*site, 4*row), "FS", "MULTI"))
phys = [("FILLER_4_700", "sg13g2_fill_2", "PLACED", (700*site, 4*row), "FS", "SOURCE DIST"),
        ("FILLER_5_700", "sg13g2_fill_8", "PLACED", (700*site, 5*row), "N", "SOURCE DIST"),
        ("FILLER_6_700", "sg13g2_fill_1", "PLACED", (700*site, 6*row), "FS", "SOURCE DIST"),
        ("FILLER_7_700", "sg13g2_fill_4", "PLACED", (700*site, 7*row), "N", "SOURCE DIST"),
        ("DECAP_3_710", "sg13g2_decap_4", "PLACED", (710*site, 3*row), "N", "SOURCE DIST"),
        ("DECAP_2_710", "sg13g2_decap_8", "PLACED", (710*site, 2*row), "FS", "SOURCE DIST")]
assert len(cells) == 50, len(cells)

def line(c):
    name, master, status, (x, y), orient, extra = c
    if extra == "MULTI":
        return f"    - {name} {master}\n      + SOURCE NETLIST\n      + PLACED ( {x} {y} ) {orient}\n      ;\n"
    extra = f"+ {extra} " if extra else ""
    return f"    - {name} {master} {extra}+ {status} ( {x} {y} ) {orient} ;\n"

def write(file, title, comps, truncate=False):
    text = (f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN eco_case ;\n"
            f"UNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 0 0 ) ( 1600000 120000 ) ;\n\n"
            f"COMPONENTS {len(comps)} ;\n")
    body = "".join(line(c) for c in comps)
    if truncate:
        lines = body.splitlines(keepends=True)
        text += "".join(lines[:len(lines) // 2])
    else:
        text += body + "END COMPONENTS\n\nEND DESIGN\n"
    open(f"{out}/{file}", "w").write(text)

a = cells + phys
write("a.def", "", a)

def replace(comps, name, **kw):
    result = []
    for c in comps:
        if c[0] == name:
            c = list(c)
            if "loc" in kw: c[3] = kw["loc"]
            if "orient" in kw: c[4] = kw["orient"]
            if "master" in kw: c[1] = kw["master"]
            c = tuple(c)
        result.append(c)
    return result

# good: one hold buffer added (2%), one cell moved 9.54 um with a flip, fill swapped
good = replace(cells, "_1203_", loc=(380*site + 12*site, 8*row + row), orient="N")
good = good + [("hold8", "sg13g2_dlygate4sd3_1", "PLACED", (700*site, 4*row), "FS", "SOURCE TIMING")]
good += [p for p in phys if p[0] != "FILLER_4_700"] + [("FILLER_4_702", "sg13g2_fill_1", "PLACED", (702*site, 4*row), "FS", "SOURCE DIST")]
write("b_good.def", "", good)

added = cells + [("hold8", "sg13g2_dlygate4sd3_1", "PLACED", (700*site, 4*row), "FS", "SOURCE TIMING"),
                 ("hold9", "sg13g2_dlygate4sd3_1", "PLACED", (702*site, 5*row), "N", "SOURCE TIMING")]
added += [p for p in phys if p[0] not in ("FILLER_4_700", "FILLER_5_700")]
write("b_added.def", "", added)

moved = replace(cells, "_1207_", loc=(380*site + 17*site + 25*site, 6*row)) + phys
write("b_moved.def", "", moved)

removed = [c for c in cells if c[0] != "_1210_"] + phys
write("b_removed.def", "", removed)

write("b_truncated.def", "", good, truncate=True)

frozen = replace(cells, "u_regs.q\\[2\\]$_DFF_PN0_", loc=(400*site + 80*site + 4*site, 2*row)) + phys
write("b_frozen.def", "", frozen)
