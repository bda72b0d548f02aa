Back end 13: stepping C, a clock tree built for power
=====================================================

Stepping C is an all-layer build of B1's RTL with B's targets from the
first stage, B1's pins, B's spare grid and a clock tree planned for power
(Lacewing-MCTX floorplan, Clock tree of stepping C). Runs T1 to T8 were
trials of the tree on A's placed database. Runs G1 and G2 are ``make
gds-c`` at 8 threads from B1's synthesis, each signed off in full.

Where the power goes
--------------------

``make power-split`` groups sign-off's power of each instance by its place
in the clock network, traced from ``clk`` and ``pclk`` in the final
netlist. On B1 (sign-off run of release 1.1) it gives:

=================================  =========  ==========
group                              instances  power
=================================  =========  ==========
clock leaf drivers                 757        9.767 mW
clock trunk and level buffers      499        7.738 mW
SRAM clock branches and loads      179        0.996 mW
clock gates                        71         0.166 mW
flip-flops                         3,843      14.334 mW
SRAMs                              9          17.279 mW
other logic, ties and fill         95,051     6.329 mW
total                              100,409    56.608 mW
=================================  =========  ==========

Every buffer of the tree is sg13g2_buf_16. The split by structure differs
from one by name, since 431 ``clkbuf_*`` cells drive flip-flops directly
(the last level behind each clock gate) and the 156 ``clkload*`` cells are
dummy loads of the tree builder. Counted by name as in the plan, B1 gives
344 leaf buffers with 9.016 mW, 880 trunk buffers with 7.677 mW and 194
delay, load and SRAM clock cells with 1.621 mW, and A gives 344, 880 and
194 with 9.004, 7.673 and 1.621 mW, which is the plan's table of A.

Tree trials
-----------

Each trial built the trees on A's placed database (run 8) with the macro
clocks taken off, and was measured in one session a corner on placement
parasitics. The clock power is the flow's own estimate at the typical
corner (``make power-estimate``), with the workload's activity of B1's
sign-off run applied to the ports and the register outputs. That estimate
puts the whole of B1 at 79.6 mW against sign-off's 56.6 mW, because the
timer's propagation through the logic overrates its activity. Its clock
group, which the data don't change, reads 18.70 mW on B1's final database
against sign-off's 18.67 mW, so only the clock group is compared here.

===  ======================================================  ===========  ===================  ================
run  tree                                                    clock power  core latency, slow   leaf slew, typ
===  ======================================================  ===========  ===================  ================
T1   A's settings: buf_16 root, sizes 2 to 16, 100 um        18.3 mW      0.451 to 2.634 ns    0.087 ns
T2   buf_8 root, sizes 2 to 8, buf_2 leaves, 200 um          7.95 mW      0.475 to 2.485 ns    0.142 ns
T3   as T2 with buf_4 levels, 300 um                         7.18 mW      0.475 to 2.629 ns    0.142 ns
T4   T2, every driver from buf_1 up, leaves to 0.11 ns       6.09 mW      0.683 to 4.386 ns    0.112 ns
     typical and levels to 0.45 ns slow
T5   T4 with levels to 0.25 ns                               6.19 mW      0.551 to 3.624 ns    0.112 ns
T6   T4 with levels to 0.18 ns                               6.35 mW      0.551 to 3.325 ns    0.112 ns
T7   T2 with only the leaves sized                           7.65 mW      0.433 to 2.581 ns    0.110 ns
T8   T7 without the tree builder's dummy loads               6.97 mW      0.435 to 2.541 ns    0.110 ns
===  ======================================================  ===========  ===================  ================

T2 alone takes 10 mW off the tree, and its leaves of sg13g2_buf_2 already
sit near sign-off's 150 ps at the typical corner. Sizing the levels above
the leaves down as well (T4 to T6) saved another 1 to 2 mW but undid the
tree builder's balance. The latest register then came 0.7 to 1.8 ns later,
behind a chain of sg13g2_buf_1 in front of a clock gate, which would move
the insertion delay far from B1's and widen the skew. T8 keeps the
builder's levels, sizes only the leaf drivers and drops the dummy loads,
and was taken for C.

A buffer in front of the root was tried for the insertion delay on G1's
tree: sg13g2_buf_4 added 0.29 ns at the slow corner and 0.105 ns at the
fast one, sg13g2_buf_2 0.36 and 0.12 ns.

Run G1
------

G1 built C with the tree of T8 and B's spare clusters with one low tie
each. Sign-off of G1 ran without ``--record``. It put the workload power at
45.56 mW with 7.51 mW in the tree, and passed slack (setup +0.130 ns, hold
+0.027 ns at the fast corner), clocks (clock-pin slew 122.6 ps at the
typical corner), drc, lvs and ir, and failed two checks::

    fail slow_1p08V_125C: 1 of 40007 loaded nets have no or partial parasitics (unrouted or open?): spare_c01_lo
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_modulator.u_context.u_macro/A_DOUT[7] 67.55 fF (at most 64)

The tie net of cluster c01 reached both inputs of two NAND2 and an XOR2.
The router joined five of its 30 pins to the rest only through pins A and
B of spare_c01_nand2_1_1, which its own check counts as a connection, and
the extraction left them apart. ``scripts/spef_opens.py`` now finds such
nets in the extraction. The routed repair routes them again, and the final
stage stops on one. Routed again, the net came out the same, so each
cluster now has a low tie for every input of its widest cell, and no tie
net reaches two pins of one cell. The flow reads the macro output at
60.6 fF, and sign-off's extraction is 12% heavier, so in C the routed
repair also buffers every macro output over 54 fF (``MACRO_OUTPUT_CAP``).

The flow's reports of G1 showed 108 hold violations with a TNS of
-4.79 ns, all at the typical corner, because the extraction was read back
for the slow and fast corners only. Every stage now reads it for every
corner loaded.

Run G2
------

G2 had those fixes. Its incremental global route after the repair ended
with overflow (GRT-0116), which the first route of the same stage had not,
so the stage now routes every net again when the incremental route fails.
Sign-off of G2 with ``--record`` gave ``SIGNOFF PASS lacewing_mctx-c: 29
passed``, with 45.55 mW on the workload (7.50 mW in the tree), setup
+0.192 ns, hold +0.039 ns and a clock-pin slew of 124.6 ps at the typical
corner. ``make checks-c`` failed two checks::

    clock_report: u_ifft.u_ifft_buf1.u_macro FAIL, 2 registers below the window and 0 above it
    clock_report: u_ifft.u_ifft_buf1.u_macro FAIL, 16 registers below the window and 0 above it
    spare_distance: FAIL, sg13g2_tiehi 235.2 um from clkbuf_3_6_1_clk_regs, over the limit of 225.0 um

The leads of u_ifft_buf1's interface registers spread from 0.645 to
0.957 ns at the slow corner, against a window from 0.793 ns, and from 0.300
to 0.426 ns at the fast corner, against 0.368 ns. The tap aims at the mean
lead, and behind C's small leaf drivers the arrivals spread wider than in
B1 (0.20 ns there), so the lead to the mean was raised by 0.2 ns. The tree
builder had put clkbuf_3_6_1_clk_regs in the channel between u_pfb_coef and
u_pfb_bank0, where no cluster may stand, and the channels are now hard
blockages in C.

Runs G3 and G4
--------------

G3 had the raised lead and the hard channels. Its setup repair on global
routes stopped at the first move::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (324, 26) usage=65533 limit=3400

A usage of 65533 is an edge count driven below zero by the incremental
router. The setup repair of the global route stage now leaves buffer
removal out in C (``GRT_SETUP_OPTIONS``), and G4 passed the stage. G4 then
read setup at -0.066 ns on the flow's own extraction, on the write data of
u_pfb_bank2. The path ran through 31 sg13g2_buf_1 in a row, all named
``rebuffer*`` and all within 15 um, which the setup repair of the tree
stage had strung on one net (3.6 ns). The same chain stood in G1 and G2,
where the lower lead hid it. The tree stage now takes out every chain of
four or more such rebuffers after its setup repair (``REBUFFER_CHAIN_LIMIT``),
and the hold repair that follows puts back what hold needs. G4 was not
signed off.

Run G5
------

G5 took 171 rebuffers out of chains. The flow's own figures:

===================================  ==========  ==========  ==========
stage                                G2          G4          G5
===================================  ==========  ==========  ==========
tree, setup WNS slow                 -0.263 ns   -0.334 ns   +0.112 ns
global route after repair, WNS slow  -0.171 ns   -0.683 ns   -0.137 ns
final, setup WNS slow                +0.354 ns   -0.066 ns   +0.386 ns
final, hold WNS fast                 +0.039 ns   +0.038 ns   +0.025 ns
===================================  ==========  ==========  ==========

Sign-off of G5 with ``--record`` ended with ``SIGNOFF PASS lacewing_mctx-c:
29 passed``::

    power_mw 45.535, clock_power_mw 7.501, sequential_power_mw 14.041, macro_power_mw 17.285
    setup_slack_ns 0.234 (slow, func), hold_slack_ns 0.019 (fast, both modes, 60 ps uncertainty)
    clock_slew_ps 127.5 (typical), ir_drop_pct 0.31, clock_latency_ns 2.125, clock_skew_ns 0.537

The electrical check found no pin over its limit, and the least margin was
0.441 ns against 0.595 ns at A_DIN[2] of u_symbol_buffer. ``make
views-c-check`` found no miss in C's views, and ``make checks-c`` passed
every check (scan shift of 9 chains and 3,790
flops, four-state, SRAM inputs, utilization 59.2%, hold-buffer share
0.44%, the clock report with every lead in its window at both corners, the
tree slew, spare reach 198.8 um at most, the stricter antenna deck with 28
markers none over 220, the LEF pins equal to B1's, the pin file check, and
the self-tests). The insertion comparison missed B1 by up to 0.236 ns on
three of eight figures and held the views to ``flow/insertion_c.tsv``,
written from them by ``make insertion-retime``.

Sign-off's power by instance splits as follows (``make power-split``):

=================================  =========  ==========  =========  ==========
group                              B1 cells   B1          C cells    C (G5)
=================================  =========  ==========  =========  ==========
clock leaf drivers                 757        9.767 mW    753        3.577 mW
clock trunk and level buffers      499        7.738 mW    348        3.319 mW
SRAM clock branches and loads      179        0.996 mW    25         0.448 mW
clock gates                        71         0.166 mW    71         0.158 mW
flip-flops                         3,843      14.334 mW   3,845      14.041 mW
SRAMs                              9          17.279 mW   9          17.285 mW
other logic, ties and fill         95,051     6.329 mW    97,668     6.707 mW
total                              100,409    56.608 mW   102,719    45.535 mW
=================================  =========  ==========  =========  ==========

The tree draws 11.2 mW less and the block 11.1 mW less, 19.6% below B1 and
4.5 mW inside the goal of 50.0 mW. The plan's budget gave 47.4 to 49.4 mW.
The leaf drivers gave 6.2 mW against the 5.7 mW planned, and the levels and
repeaters 4.4 mW against 2 to 4 mW, with 348 cells in place of 499 and
sg13g2_buf_8 in place of sg13g2_buf_16. The macro branches and the dropped
dummy loads gave 0.5 mW more. The rest of the logic draws 0.4 mW more, with
the spare buffers and the repair cells of a new placement.

``clock_c.png`` draws C's tree from its final DEF, each net as a star from
its driver, coloured by the driver's size (sg13g2_buf_1 light green,
sg13g2_buf_2 green, sg13g2_buf_4 blue, sg13g2_buf_8 orange, sg13g2_buf_16
red, clock gates purple). ``routed_c.png`` shows the routed block as
``routed.png`` does for A.

``signoff run --release`` on G5 then ended with ``SIGNOFF PASS
lacewing_mctx-c: 30 passed``, its record within the figures that G5 wrote.

What was not run
----------------

A clean-checkout ``make signoff`` of all four steppings was not run. A, B and B1 were rebuilt by ``make gds
gds-b gds-b1 synth-b1`` in a fresh clone (run C6), and A again by ``make
gds`` at the last change to the shared scripts (run C7), each compared byte
for byte with the release databases.
