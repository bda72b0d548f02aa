Back end 16: later clocks for D's setup misses
===============================================

Derivative D's sign-off (runs D11 and R6) missed setup at the slow corner
by 0.237 ns on 19 endpoints. Every one was captured by a register whose
clock arrives earlier than that of the register launching it:

=================================================  ===========  ============  =============  =====
endpoints (R6 sign-off), launched by               worst slack  launch clock  capture clock  count
=================================================  ===========  ============  =============  =====
IFFT load's partial sums and carries,              -0.237 ns    2.645 ns      2.24-2.31 ns   13
``u_frame_seq.frame_odd``
IFFT engine's sums and carries, the twiddle        -0.046 ns    2.98 ns       2.52 ns        5
digit registers
``u_ifft.u_ifft_buf0.addr_q[3]``,                  -0.016 ns    2.74 ns       2.40 ns        1
``u_ifft.stage[0]``
=================================================  ===========  ============  =============  =====

The flow's routed repair did not see them: on the flow's own extraction,
which carries the nominal capacitance of ``IHP_rcx_patterns.rules``, the
worst slack of R6's routed repair was +0.149 ns, while sign-off reads the
slow corner with that capacitance times 1.12. So the repair can't reach
these paths, and they are mended by clocking their capture registers later
instead.

How the branches were chosen
----------------------------

Analysis sessions in OpenROAD read R6's final database with sign-off's
parasitics and constraints (they are not part of the repository). For each
clock buffer above a failing endpoint they read the worst setup slack of
the paths that start below it at the slow corner and the worst hold slack
of the paths that end below it at the fast corner. A delay cell in front of
that buffer's input moves both by its delay at that corner, so it may be at
most the first and, at the fast corner, at most the second. For the sum
gate's 128 registers:

==========================================  ===========  ==========  ===========  ==========
registers behind ``u_ifft.u_sum_gate``      setup to     setup from  hold to      hold from
                                            (slow)       (slow)      (fast)       (fast)
==========================================  ===========  ==========  ===========  ==========
``partial_q_sum`` (19)                      -0.237 ns    1.728 ns    0.166 ns     0.144 ns
``partial_q_carry`` (18)                    -0.172 ns    1.716 ns    0.174 ns     0.145 ns
``partial_i_sum`` (19)                      -0.002 ns    1.455 ns    0.162 ns     0.144 ns
``partial_i_carry`` (18)                    +0.065 ns    1.438 ns    0.149 ns     0.155 ns
``total_i`` (21)                            1.438 ns     0.979 ns    0.144 ns     0.119 ns
``total_q`` (21)                            1.716 ns     0.513 ns    0.157 ns     0.052 ns
``sum_step`` (6)                            5.228 ns     5.617 ns    0.163 ns     0.163 ns
``total_step`` (6)                          5.439 ns     0.022 ns    0.157 ns     0.157 ns
==========================================  ===========  ==========  ===========  ==========

``total_step`` (0.022 ns to the IFFT write data) rules out the whole gate.
Its east branch (``clkbuf_1_1_0_u_ifft.sum_clk``) holds all the failing
q-side registers, ``partial_i_sum[9]`` and ``total_q``, but not
``total_step``. With a delay cell inserted into R6's database in such a
session, the slow setup WNS of the whole design read:

=========================  ==================  ==================  ===========================
cell on the east branch    delay, slow / fast  setup WNS (slow)    hold WNS (fast)
=========================  ==================  ==================  ===========================
none (R6)                  --                  -0.237 ns           +0.031 ns
sg13g2_dlygate4sd1_1       0.262 / 0.104 ns    -0.046 ns           +0.031 ns
sg13g2_dlygate4sd2_1       0.345 / 0.144 ns    -0.046 ns           +0.025 ns
sg13g2_dlygate4sd3_1       0.648 / 0.278 ns    -0.118 ns           -0.111 ns
=========================  ==================  ==================  ===========================

With sg13g2_dlygate4sd1_1 ``frame_odd`` to ``partial_q_sum[10]`` still
missed (-0.026 ns); with sg13g2_dlygate4sd2_1 the -0.046 ns left is the
engine's, and with sg13g2_dlygate4sd3_1 ``total_q`` to the write data
misses. The engine's five endpoints and ``addr_q[3]`` sit on four leaves
of the engine gate's tree and one leaf of the register tree; below each
leaf the paths that start there had at least 0.578 ns of setup slack and
those that end there 0.147 ns of hold slack at the fast corner, so each
leaf got a sg13g2_dlygate4sd1_1 (0.21 to 0.27 ns slow, about 0.1 ns fast).
With all six cells the session read setup +0.005 ns and hold +0.025 ns.

The flow
--------

The routed ECO stage gained ``CLOCK_DELAY_CELLS``: each entry names the
clock input of a tree buffer or clock gate, as ``instance/pin``, and the
cell that goes in front of it, beside it. The stage inserts them after the
leaf-driver growth and before its own setup and hold repair, and stops on
an input that the database doesn't hold. D's entries stand in
``flow/eco_d.mk`` with their reasons. That file is read by the routed ECO
stage alone (``FLOW_ECO_SETTINGS``), so that D was redone from that stage
and its floorplan, placement, tree and routing stayed those of R6.

Run D12
-------

D12 is ``make gds-d`` with the six cells, in the step's first form, which
took a buffer name per entry. The stage placed them, its setup
repair found 46 endpoints under its 0.25 ns margin on the flow's extraction
(70 in R6) and resized 20 cells, and the hold repair added 45 delay cells.
Sign-off (``signoff run --record``) passed every check but setup::

    fail setup/func/slow_1p08V_125C: -0.021167 ns (at least 0), u_frame_seq.boot_count[6]$_DFFE_PN0N_/Q
         to u_sample_file.g_entry[15].u_gate.u_cell/GATE; 1 of 8187 endpoints miss, by 0.02117 ns in all

The 19 endpoints of R6 all passed. The one miss is the enable of sample
file entry 15's clock gate, whose path from the sequencer crosses the block
through five wire buffers (1.2 ns), against the gate's own clock at
1.82 ns; its slack in the analysis session before the stage's repair had
been +0.01 ns. Several other endpoints stood within 0.04 ns: the IFFT write
data ``wdata[42]`` and ``wdata[43]`` (from ``total_step``), ``im_sum[24]``
and ``im_carry[24]`` of the engine, and the clock-gate enables of sample
file entry 31 and remapper carrier 20.

The same reading on D12's database chose six more cells. Below the three
gates' clock inputs the paths that start there had at least 2.87 ns of
setup slack and those that end there 0.099 ns of hold slack at the fast
corner; below the two leaves of the write-data gate and the fifth engine
leaf at least 4.2 ns and 0.117 ns. Each gate and write-data leaf got a
sg13g2_buf_2 (0.15 to 0.16 ns at the gates, 0.10 ns at the leaves, slow)
and the engine leaf a sg13g2_dlygate4sd1_1. With these six in D12's
database the session read setup +0.040 ns and hold +0.025 ns.

Run D13
-------

D13 is ``make gds-d`` with all twelve cells (``flow/eco_d.mk``). Its setup
repair found 44 endpoints under the margin and resized 19 cells, and the
hold repair added 46 delay cells. The first sign-off passed every check
and failed ``slack`` only because the pending setup row of D had nothing
left under it; with that row taken out of ``signoff/pending``,
``signoff run signoff/lacewing_mctx_d.toml --record`` gave::

    SIGNOFF PASS lacewing_mctx-d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==================  ==================  ==================
figure (sign-off)                   R6 (D11's layout)   D12                 D13
==================================  ==================  ==================  ==================
setup WNS, slow corner              -0.237 ns, 19       -0.021 ns, 1        +0.041 ns
hold WNS at 60 ps                   +0.031 ns           +0.025 ns           +0.026 ns
cell area                           604,437 um2         604,547 um2         604,622 um2
wire length                         2,237.1 mm          2,237.1 mm          2,237.2 mm
power, workload                     47.52 mW            47.54 mW            47.58 mW
clock-pin slew, typical corner      123.6 ps            123.6 ps            123.6 ps
IR drop, worst rail                 0.11%               0.11%               0.12%
DRC, LVS                            clean               clean               clean
==================================  ==================  ==================  ==================

D13's worst setup paths run from ``u_ifft.total_step[1]`` to the IFFT
write data (``wdata[41]`` +0.041 ns, ``wdata[37]`` +0.050 ns), and from
``u_modulator.phase_index[8]`` to ``magnitude[3]`` (+0.055 ns). The
SHA-256 of D13's final DEF is
``1a383f47f6bca185d4b8f944915474c294c9da420d9ecf03ccce5001adb35c31``.

D's project checks on D13 (``make views-d-check`` and ``make checks-d``)
are in the README. The clock report at the fast corner now finds 46
interface registers of u_context, 5 of u_ifft_buf1 and 1 of
u_symbol_buffer below their windows' low ends, by up to 0.057 ns (u_context
leads 0.387 to 0.506 ns against a low end of 0.444 ns, set by the hold of
``context_wdata[2]`` into A_DIN[2]); D11 had 18, 5 and 1, by up to
0.034 ns. The spare reach is 256.8 um as in D11.

A and C
-------

``flow/eco.tcl`` is shared, so A's and C's routed ECO stages ran again
(their other stages' inputs did not change). A's ran twice, once with the
first form of the new step (a buffer name per entry) and once with the
final one, and both times wrote the same final DEF as release 1.2. C's
first rerun stopped with a Tcl error, because ``flow/eco.tcl`` was edited
while that stage ran; run again with the final file, it wrote the same
final DEF as release 1.2 (``runs/release_1_2.sha256``). B and B1 do not
read the file.
