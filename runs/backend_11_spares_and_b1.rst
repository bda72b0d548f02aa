Back end 11: spare cells in B, and stepping B1 by a metal-only change
====================================================================

Run E2 is stepping B with spare cells, ``make gds-b`` at 8 threads on A's
final database, which the fixed outline had rebuilt byte for byte (run F1 in
Lacewing-MCTX floorplan, Outline). Run E3 is stepping B1, ``make gds-b1
synth-b1`` at 8 threads on E2's final database. Both were then signed off in
full with ``--record``, and ``make checks-b`` and ``make checks-b1`` ran on
them. Runs D1 to D4 came before E3. They ran ``eco/eco_b1.tcl`` at 4
threads on copies of B (D1 and D2 on E1 with three clusters placed by hand
for the trial, D3 and D4 on a first build of B with spares), and sign-off
ran only the checks named below.

Spare cells (E2)
----------------

The ECO placed 55 clusters of 16 cells on a 180 x 125 um grid (Lacewing-MCTX
floorplan, Spare cells). Its report::

    cells of A without fill 38991, so at most 1169 may be added or resized
    added 95, resized 15, together 110
    spare cells 880 in 55 clusters, 110 of them ties
    repair and spares together 990
    cells changed while the spares were placed 0
    moved 0 existing cells, largest move 0.00 um

With the 7 antenna diodes of the routing, 997 cells of the 1,169 allowed
were added or resized. Sign-off of B ended with ``SIGNOFF PASS
lacewing_mctx-b: 30 passed``. The frozen check kept the clock tree, pins,
outline, logic, placement and ports with ``spare_*`` excepted, and read 865
cells added, 15 resized and none moved. ``make spare-distance`` put every
logic cell within 207.1 um of a spare of each kind (limit 225 um).

The B1 change
-------------

D1 took the first gate patch, with the tag set by window_open_pulse alone,
and failed three checks::

    fail registers: 3 of 3788 registers' next states differ from the synthesised netlist: u_burst_in.bst_ready, u_burst_in.hold_valid, u_regs.xfer_rdata[4]
    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c2_mux2_1_7.A1
    fail setup/func/slow_1p08V_125C: -1.1688 ns (at least 0), u_burst_in.hold_carrier[0]$_DFFE_PP_/Q to u_burst_in.word_count[6]$_DFFE_PN0P_/D

Equivalence pairs registers by name, and the spare flops kept theirs, so the
two new registers had no partner. Their output nets now carry the RTL's
register names (``u_burst_in.hold_tag``, ``u_regs.word_dropped``), and with
that alone the next states of all but the two new registers were proved. The
tie-high pin had been taken from the tie cell's supply pin, not its output.
The setup miss came from routing the held word's count compare through the
drop gates to the write. A word that can be written is never dropped, so
the write is the same function of the holding flag as of the live word, and
the patch now leaves the write on the holding flag.

D2 had those three fixes and the tag gated by the window (review row V1).
Equivalence, rtl, frozen, crossings and slack passed (setup +0.137 ns, hold
+0.027 ns), but the hand-placed clusters lay up to 290 um from the nor2 that
drives the open window, whose slew read 1.1 ns.

D3 ran on the grid of spares. Its first attempt broke the antenna rule on
``u_regs.word_dropped`` (ratio 203.09 on Metal4 at the SCD pin of the chain
successor, which lay far from the new flop), and a diode joined at the
centre of the net did not mend it. The chain link is now the one that the
new flop lengthens least, and a diode is taken beside the gate that breaks
the rule. With that, no net broke the rule, and eleven sign-off checks
passed, but the new scan link read only +0.008 ns of hold in the flow.
D4 takes that link through the cluster's spare delay cell, and the flow's
worst hold came back to B's own path (+0.034 ns).

E3 applied the patch to E2. The ECO's report::

    spare_c23_sdfrbpq_1 (tag) clock clknet_leaf_11_clk_regs, reset net5633, scan enable net7927, chain u_modulator.frac\[9\]$_DFFE_PP_ -> spare_c23_sdfrbpq_1 -> u_modulator.nibble_product\[11\]$_DFFE_PP_
    rewired _44108_/A1 from _18374_ to b1_hold_live_n
    spare_c38_sdfrbpq_1 (flag) clock clknet_leaf_69_clk_regs, reset net5645, scan enable net7936, chain u_modulator.magnitude\[11\]$_DFFE_PP_ -> spare_c38_sdfrbpq_1 -> u_modulator.gain\[1\]$_DFFE_PP_
    rewired u_regs.xfer_rdata\[4\]$_DFFE_PP_/D from _00906_ to b1_rdata4_next
    spares used 16
    nets routed again 44
    antenna nets left 0

Both clock leaves are ungated core_clk leaves that already clock the
registers or the burst input, with 6 and 4 loads before the change.
``eco/b1_wires.py`` compares the final DEFs of B and B1::

    b1_wires: 49 nets rerouted, +3212.9 um of wire

The five more than the ECO routed are neighbours that the detailed router
moved. ``b1_change.png`` shows the clusters (blue), the 16 spares used
(red) and the rerouted nets (orange), all in the west of the core beside
the burst input and the registers.

Sign-off of B1 ended with ``SIGNOFF PASS lacewing_mctx-b1: 30 passed``. Its
equivalence lines::

    equiv | outputs | 68 of 68 outputs proved equal to the synthesised netlist
    equiv | registers | 3790 of 3790 registers' next states proved equal to the synthesised netlist
    equiv | clocks | 3790 of 3790 registers' clocks and edges proved equal to the synthesised netlist
    equiv | resets | 3790 of 3790 registers' resets and sets proved equal to the synthesised netlist
    equiv | macros | 1758 of 1758 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0

The frozen check read 0 changes in base_layers, placement, pins, outline,
ports and the clock tree, with the two spare flops excepted. Its figure
``cells_added`` reads 3. These are the three tie-high cells whose open
output gained a net, which B's netlist writes without connections; the
lists of instances of B and B1 are the same. ``make checks-b1`` passed every
check, with scan shift through B1's own chain list::

    scan_shift: PASS, 9 chains of 3790 flops

==================================  ===============  ===============  ===============
figure                              E1 (release 1.0)  E2 (B, spares)   E3 (B1)
==================================  ===============  ===============  ===============
setup WNS, slow, both modes         +0.137 ns        +0.137 ns        +0.137 ns
hold WNS at 60 ps, fast             +0.036 ns        +0.036 ns        +0.036 ns
pins over 0.8 ns                    0                0                0
worst slew, slow                    0.729 ns         0.701 ns         0.775 ns
static IR drop, VDD                 0.45%            0.45%            0.45%
DRC, LVS, antenna                   clean            clean            clean
cell area (sign-off)                605,808 um2      616,992 um2      616,992 um2
wire length (sign-off)              2,023,360 um     2,027,670 um     2,030,880 um
power, workload                     56.58 mW         56.59 mW         56.61 mW
cells added or resized against A    134              997              997 (none by B1)
==================================  ===============  ===============  ===============

B1's worst slew is on ``_45929_/A2``, on the open-window net that the patch
taps, 25 ps inside the limit. Not run on D1 to D4: drc, lvs, ir and the
project's checks.
