Back end 17: diodes at D's macro edges
======================================

The kit's antenna deck, with a driver or a diode counted only from the metal
that joins it (``make antenna-strict``, Lacewing-MCTX test checks, Stricter
antenna deck), found 10 markers over a ratio of 220 in D13's layout, the
worst 237.8 (``Ant.b_TopMetal2``) on gates inside u_pfb_bank2's outline,
against the technology's limit of 200 (a ratio up to 220 stands). Sign-off's
own antenna check and the flow's
``check_antennas`` see neither the metal nor the gates inside an SRAM; the
SRAM's own wire behind an input pin takes up to 41% of the limit, and a net
that reaches its driver only through a higher metal has no protection on
the layers below it. This record covers the runs that put a diode beside
each SRAM input and beside each gate that an SRAM output drives, and
re-closed D's timing after them.

All runs are ``make gds-d`` at 8 threads on this machine, with sign-off
(``signoff run signoff/lacewing_mctx_d.toml``, each in its own ``--out``)
and the stricter deck (``scripts/antenna_strict.py``) on the result.

Starting point
--------------

The machine had been replaced, so D was built again from an empty build
folder at commit ee35901 (B1's synthesis, then every stage of D). Its final
DEF has the SHA-256 of D13's,
``1a383f47f6bca185d4b8f944915474c294c9da420d9ecf03ccce5001adb35c31``, so
D13's sign-off figures and its 10 stricter-deck markers stand for it. A was
built from an empty folder too; its final DEF equals release 1.2's.

Diodes in the routed ECO stage (D14 and D15)
--------------------------------------------

D14 put the diodes in the routed ECO stage, after that stage's other edits,
and legalized them with every other cell locked: 2,123 diodes, 1,758 at
macro inputs and 365 at gates that macro outputs drive. 1,208 of the 1,758
inputs are tied off (BIST inputs and byte masks), by tie cells mostly 20 to
50 um away. The legalizer put the input diodes 10 to 74 um from their pins (1,204
of them over 40 um), because the strips along the pin edges were empty and
closed to it (below), and the rows just beyond them were nearly full (405
of 417 um of cells in the row under u_pfb_coef's strip). The stricter deck
then found 10 markers, all at 213.6, on two gates inside u_pfb_coef, which
stand, but sign-off failed on three items::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pfb.u_pfb_coef.u_macro/A_ADDR[7] 0.6001 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ifft.u_ifft_buf1.u_macro/A_DOUT[56] 66.87 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.00029 ns (at least 0), u_frame_seq.frame_odd$_DFFE_PN0P_/Q to u_ifft.wdata[41]$_SDFF_PN0_/D

The ECO stage took the wires off the 2,628 nets whose pins changed and
routed them again after its repair, and the diode far from its pin added
its own wire to each SRAM net. D14's sign-off was stopped
after these results, before its DRC.

Every pin edge strip (``PIN_STRIP``, 20 um, laid as a placement blockage
with a 50% density cap) held no cell at all: counted cell by cell, the
final databases of A and C and D's routed database have none there. The
legalizer keeps every cell out of a blockage whatever its cap. D15 took the
strips off in the routed ECO stage while it placed the diodes, and laid
them again before writing the database. The input diodes then stood within
14.3 um of their pins and the load diodes within 15.1 um, and the stricter
deck found no marker at all, but sign-off failed on the placement check
(7,312 cells inside the strips laid again, fill and diodes, not in legal
rows), on the slew of six SRAM inputs (0.782 ns at u_pfb_coef A_DIN[7],
whose driver stands 380 um away), the load of two SRAM outputs (104.4 fF at
u_ifft_buf1 A_DOUT[48]) and setup (-0.091 ns). Cells that the stage had
resized were legalized into the open strips too (``wire4812`` 27.5 um from
its place). A trial outside the build folder that legalized the diodes
alone, after the stage's other cells, read on the flow's extraction setup
+0.073 ns, hold -0.032 ns and 0.07 pF on u_ifft_buf1 A_DOUT[59]: the
rerouting of the SRAM nets after repair was still the cause.

Diodes before global routing (D16 to D18)
-----------------------------------------

So the diodes moved to the global-route stage, where the flow's help on
this kit puts them: after that stage's repair and legalization, before its
incremental global route, every net is then routed once by the full router
with its diode, and the routed ECO stage repairs on an extraction that
holds them. ``flow/macro_diodes.tcl`` takes the strips off for good (the
floorplan check now holds a routed database of D to the 50% cap by the
cell area that stands in each strip), puts a diode at each macro input,
below or above the pin outside the halo, and one on each gate that a macro
output drives, and legalizes them alone with every other cell locked. The
routed ECO stage adds one for each such pin that its own edits left without
a diode within 20 um (``MACRO_DIODE_REACH``). ``flow/settings_d.mk`` sets
``MACRO_PIN_DIODES``, so D was built again from its floorplan on.

D16: the global-route stage placed 1,758 input diodes within 14.3 um of
their pins and 365 load diodes within 15.1 um; the routed ECO stage added
two at the clock inputs of u_pfb_bank0 and u_pfb_bank1, whose nets its
macro clock plan had changed, and 26 at the macro output buffers it
inserted, and routed 678 nets again.
Sign-off passed every check but setup: electrical, placement, antenna, DRC
and LVS clean, hold +0.005 ns, 47.57 mW, and::

    fail setup/func/slow_1p08V_125C: -0.090928 ns (at least 0), u_ifft.total_step[1]$_DFF_P_/Q to u_ifft.wdata[43]$_SDFF_PN0_/D; 6 of 8187 endpoints miss, by 0.2552 ns in all

The stricter deck found no marker.

Analysis sessions outside the repository read D16's final database with
sign-off's parasitics and constraints (they reproduce sign-off's slacks to
the picosecond). Four of the six misses start at ``total_step[1]``, whose
output runs through ``hold12014``, a sg13g2_dlygate4sd3_1 that the
global-route stage's hold repair put there (0.884 ns at the slow corner),
while the worst hold path through it had 0.49 ns to spare at the fast
corner. With it as a sg13g2_dlygate4sd1_1 (0.32 ns of hold left) the same
endpoints still missed, by up to 0.083 ns, from ``u_frame_seq.frame_odd``.
Delay cells at the capture clocks, chosen as in Back end 16 by the setup of
the paths that start below each clock input and the hold of the paths that
end there, took the rest: the two write-data leaves and wdata[43]'s own
clock, the first-bin gate, two leaves of the sum gate's east branch and two
leaves of the engine. The session read setup +0.031 ns and hold +0.005 ns
with them. The figures of each choice stand beside the entries in
``flow/eco_d.mk``. The routed ECO stage gained ``CELL_SWAPS`` for the delay
cell (it stops if the named instance is gone or is another cell).

D17 (``make gds-d`` with those entries) passed setup at sign-off and missed
hold at the fast corner by 0.0003 ns, at u_ifft.wdata[18]'s scan input from
u_ifft.u_ifft_buf1.rdata[16], through a buffer that the stage's slew repair
had put on that wire; the flow's extraction of the final database read
-0.015 ns there. Its sign-off was stopped after that result. The routed ECO
stage gained ``HOLD_CELL_PINS``, endpoints that get the stage's hold delay
cell whatever the extraction reads, and D names that scan input (over 5 ns
of setup).

D18 is ``make gds-d`` with that entry.
Its routed ECO stage put the 19 clock delay cells, swapped ``hold12014``,
put the hold cell at wdata[18]'s scan input, added 83 hold delay cells in
its own repair, two diodes at the clock inputs of u_pfb_bank0 and
u_pfb_bank1 and 26 at the macro output buffers, and routed 702 nets again. Sign-off
(``signoff run signoff/lacewing_mctx_d.toml --record``) gave::

    SIGNOFF PASS lacewing_mctx-d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==================  ==================  ==================
figure (sign-off)                   D13                 D16                 D18
==================================  ==================  ==================  ==================
setup WNS, slow corner              +0.041 ns           -0.091 ns, 6        +0.021 ns
hold WNS at 60 ps                   +0.026 ns           +0.005 ns           +0.010 ns
cell area                           604,622 um2         616,653 um2         616,827 um2
wire length                         2,237.2 mm          2,237.1 mm          2,237.4 mm
power, workload                     47.58 mW            47.57 mW            47.59 mW
electrical, placement, antenna      pass                pass                pass
DRC, LVS                            clean               clean               clean
stricter antenna deck               10 markers over     no marker           no marker
                                    220, 237.8 at most
==================================  ==================  ==================  ==================

D18's worst setup path is ``u_ifft.stage[0]`` to ``u_ifft.diff_q[16]``
(+0.021 ns), whose engine leaf has 0.083 ns of setup from it, and its worst
hold path is u_ifft.u_ifft_buf1.rdata[24] to ``u_ifft.re_carry[9]``'s scan
input (+0.010 ns). The analysis session had read +0.031 and +0.005 ns for
D17's entries; the routing of D18's stage moved both by about 10 ps. The
power split (``make power-split`` on D18's sign-off) is 8.83 mW for the
clock tree with its gates, 14.06 mW for the flip-flops, 17.28 mW for the
SRAMs and 7.43 mW for the rest. The final netlist holds 2,254 diodes: the
2,151 of the two steps, and those of the routing's antenna repair and of the
spare clusters. The latest core_clk insertion delay of
D18's views is 2.892 ns at the slow corner and 1.301 ns at the fast corner
(D13: 2.646 and 1.197), since the first-bin gate's branch, the latest, took
a delay cell; ``flow/insertion_d.tsv`` was written again from D18's views.

A and C
-------

``flow/grt.tcl`` and ``flow/eco.tcl`` are shared. A's global-route and
routed ECO stages and C's stages from the tree on (C's first rerun had been
stopped in its tree stage) ran again with the final scripts (run R9). Each
stage whose inputs had changed wrote the same database as before, so their
final stages did not run again, and the final DEFs of A and C equal release
1.2's (``runs/release_1_2.sha256``). B and B1 do not read these scripts.
