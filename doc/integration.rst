Lacewing-MCTX integration
=========================

``lacewing_mctx`` is placed in the chip as a hard block. It carries its own
clock trees and power grid and leaves TopMetal2 to the chip. It comes in
four steppings, and every view that you need at the top is built for each
with ``make views``.

Steppings
---------

Stepping A is the block as placed, routed and signed off at 7.10 ns with a
hold uncertainty of 40 ps and a transition limit of 1.2 ns. Stepping B is
made from the routed A database by an ECO, after correlation on the previous
stepping's silicon raised the hold uncertainty to 60 ps and cut the
transition limit to 0.8 ns on every core net, clock nets and SRAM pins
included. The ECO keeps the clock tree, the SRAM and pin placement, every
flop and every cell of A in place, and adds or resizes buffers and logic
cells only. It also places spare cells in clusters over the standard-cell
area (Lacewing-MCTX floorplan, Spare cells), so that a later logic fix can
be made in the metal layers alone.

Stepping B1 is such a fix. It is made from the routed B database by
rewiring spare cells, and changes only Metal1 and the layers above it, so
B's masks below Metal1 serve B1 unchanged. It fixes the burst input: a word
that can't be written into the timeslot in which it was accepted is dropped
and sets STATUS bit 4, where A and B shift that carrier's later bursts by
one word (Lacewing-MCTX specification, Late and extra burst words in stepping
B1). The ports, the pins, the outline and the clocks are those of B, and the
register map gains only STATUS bit 4, which reads 0 in A and B.

Stepping C is the next all-layer revision. It is B1's RTL built again from
synthesis with B's targets from the first stage, and it keeps B1's die,
pins, grid and function. Its clock tree is sized for power, and it draws
45.53 mW on the workload against B1's 56.61 mW (Release 1.2).

=======================  ===============================  =================================  ==================================  =================================
item                     stepping A                       stepping B                         stepping B1                         stepping C
=======================  ===============================  =================================  ==================================  =================================
final database           ``build/flow/a/final.odb``       ``build/flow/b/final.odb``         ``build/flow/b1/final.odb``         ``build/flow/c/final.odb``
made by                  ``make gds`` (``flow/``)         ``make gds-b``                     ``make gds-b1``                     ``make gds-c`` (``flow/``
                                                          (``eco/eco_b.tcl`` on A's          (``eco/eco_b1.tcl`` on B's          with ``flow/settings_c.mk``)
                                                          final database and SPEF)           final database)
RTL                      ``rtl/``                         ``rtl/``                           ``rtl/`` with                       as B1
                                                                                             ``eco/b1/rtl.patch``
views                    ``build/views/a/``               ``build/views/b/``                 ``build/views/b1/``                 ``build/views/c/``
constraints              ``constraints/func.sdc`` and     the same, each followed by         as B                                as B
                         ``constraints/shift.sdc``        ``eco/func_b.sdc`` or
                                                          ``eco/shift_b.sdc``
sign-off configuration   ``signoff/lacewing_mctx.toml``   ``signoff/lacewing_mctx_b.toml``   ``signoff/lacewing_mctx_b1.toml``   ``signoff/lacewing_mctx_c.toml``
=======================  ===============================  =================================  ==================================  =================================

From B on, every view of ``build/views/b/`` replaces the view of the same
name in ``build/views/a/``. The abstract, the pins, the outline and the
supplies are the same in both, so a chip floorplan made with A's abstract
holds for B. The netlists, the timing models, the SPEF and the GDS change,
and the constraints of B carry the larger hold uncertainty and the smaller
transition limit.

From B1 on, every view of ``build/views/b1/`` replaces that of B. B1 changes
the netlists, the timing models, the SPEF and the GDS. Its abstract, pins,
outline, supplies and constraints are those of B, so nothing at the top
changes but the views themselves and the software that reads STATUS bit 4.

In the next all-layer tapeout, every view of ``build/views/c/`` replaces
that of B1. C's abstract, pins, outline, supplies and constraints are B1's,
but its clock insertion delays are its own, so the chip re-times its clock
to C with C's timing models (Release 1.2).

The ECO script (``eco/eco_b.tcl`` with ``eco/eco_common.tcl`` and its
settings in ``eco/settings.mk``) is part of the hand-off. Sign-off of B
proves the ECO netlist equal to A's synthesized netlist and checks that the
clock tree, pins, outline, logic, placement and ports of A are kept (the
equivalence and frozen checks of ``signoff/lacewing_mctx_b.toml``). Its
figures are in the run records.

Release 1.0
-----------

Release 1.0 holds stepping A as built in run A13 and stepping B as built in
run E1. ``make signoff`` from a clean checkout rebuilds both from the RTL,
runs ``signoff run`` with ``--record`` on each, runs the project's checks on
each final database, builds and checks the views of both, and ends with the
verdict of each. It was run on clean checkouts of commit 338cae9 (run C3)
and commit 2942902 (run C4), at 8 threads, in about two hours each, and
ended both times with SIGNOFF PASS for A and B, every project check passed
and the views of both checked. Both runs rebuilt A13 and E1 exactly (the
same final DEF of each stepping, and sign-off records equal to those of A13
and E1). ``signoff run --release`` passed on both steppings.

==================================  ======================  ======================
sign-off figure (run C4)            stepping A              stepping B
==================================  ======================  ======================
setup WNS, slow corner, both modes  +0.148 ns               +0.137 ns
hold WNS, all corners, both modes   +0.056 ns at 40 ps      +0.036 ns at 60 ps
static IR drop, VDD                 0.45%                   0.45%
DRC and LVS                         clean                   clean
cell area, without macros           604,139 um2             605,808 um2
power, workload                     56.55 mW                56.58 mW
==================================  ======================  ======================

The views of C4 differ from those of C3 in the timing models and the
resolved constraints only: C4 writes them without a driving cell on any
input (Modes and constraints). Take the views from a build of commit
2942902 or later.

Release 1.1
-----------

Release 1.1 adds stepping B1 and puts spare cells into stepping B. A is
that of release 1.0. Its die and core are now fixed figures of the flow, and
A rebuilt from them gave the same final DEF (run F1). B is run E2, B1 is run
E3, and all three pass ``signoff run --release``, every project check and
the views check (Release 1.1, in ``runs/``). ``make signoff`` from a clean
checkout of commit 3adc07b rebuilt all three exactly and passed (run C5).

==================================  ==================  ==================  ==================
sign-off figure                     A (A13)             B (E2)              B1 (E3)
==================================  ==================  ==================  ==================
setup WNS, slow corner, both modes  +0.148 ns           +0.137 ns           +0.137 ns
hold WNS, all corners, both modes   +0.056 ns at 40 ps  +0.036 ns at 60 ps  +0.036 ns at 60 ps
static IR drop, VDD                 0.45%               0.45%               0.45%
DRC and LVS                         clean               clean               clean
cell area, without macros           604,139 um2         616,992 um2         616,992 um2
power, workload                     56.55 mW            56.59 mW            56.61 mW
==================================  ==================  ==================  ==================

B's views of release 1.1 replace those of release 1.0. The spare cells
change its netlists, timing models, SPEF and GDS, but not its abstract,
pins or constraints. B1's registers differ from B's only in STATUS bit 4,
and software that runs on A or B reads that bit as 0.

Release 1.2
-----------

Release 1.2 adds stepping C, the next all-layer revision, which replaces B1
in the next all-layer tapeout. C is B1's RTL built again from synthesis with
B's targets from the first stage, B1's pins and a clock tree sized for
power (Lacewing-MCTX floorplan, Stepping C). It is run G5 (Back end 13, in
``runs/``). A, B and B1 are those of release 1.1. The flow scripts that C
shares with A changed, and A, B and B1 rebuilt from them byte for byte
(runs C6 and C7).

===================================  ===================  ===================
sign-off figure                      B1 (E3)              C (G5)
===================================  ===================  ===================
setup WNS, slow corner, both modes   +0.137 ns            +0.234 ns
hold WNS, all corners, both modes    +0.036 ns at 60 ps   +0.019 ns at 60 ps
transition, 0.8 ns limit             no pin over          no pin over
clock-pin slew, typical corner       67.5 ps              127.5 ps
static IR drop, VDD                  0.45%                0.31%
DRC and LVS                          clean                clean
cell area, without macros            616,992 um2          588,499 um2
power, workload                      56.61 mW             45.53 mW
===================================  ===================  ===================

At the chip, C keeps what B1 gave: the die and its abstract, the 177
signal pins with their layers and boxes (the LEF pins of C equal B1's,
``make pin-compare``), the supply pins, grid and TopMetal1 feed points,
the function with STATUS bit 4 of B1, the registers and the constraints.
Its netlists, timing models, SPEF and GDS are its own.

Its clock insertion delays are its own too. C's leaf drivers are small and
slower at the slow corner relative to the fast one than B1's sg13g2_buf_16,
and holding both corners within 0.1 ns of B1's would take back the power
that C saves (Lacewing-MCTX floorplan, Insertion delay). The chip therefore
re-times with C's views. Bring ``clk`` early by C's latest insertion delay
below, and take the input hold values from C's timing models.

=========  ======  ==================  ==================  ==================  ==================
clock      pin     earliest, slow      latest, slow        earliest, fast      latest, fast
=========  ======  ==================  ==================  ==================  ==================
core_clk   clk     0.64 ns             2.09 ns             0.31 ns             0.94 ns
apb_clk    pclk    0.44 ns             0.48 ns             0.21 ns             0.23 ns
=========  ======  ==================  ==================  ==================  ==================

C's timing models ask for input hold values of up to 1.30 ns at the slow
corner and 0.60 ns at the fast corner on the core_clk inputs (B1: 1.31 and
0.65 ns), and for none above zero on the apb_clk inputs, read from the
views of run G5.
They are met when the chip brings ``clk`` early by C's latest insertion
delay.

C draws 45.53 mW on the workload run, 11.07 mW (19.6%) less than B1,
almost all of it in the clock tree. Sign-off's power of each instance splits as follows
(``make power-split``):

=================================  ==================  ==================
group                              B1 (E3)             C (G5)
=================================  ==================  ==================
clock tree, with its 71 gates      18.67 mW            7.50 mW
flip-flops                         14.33 mW            14.04 mW
SRAMs                              17.28 mW            17.29 mW
other logic                        6.33 mW             6.71 mW
total                              56.61 mW            45.53 mW
=================================  ==================  ==================

``make signoff`` from a clean checkout of commit f077f7a (run C8) rebuilt
A, B, B1 and C, ended with SIGNOFF PASS for each, passed every project check
of each and the views check of all four, and wrote sign-off records equal to
those of A13, E2, E3 and G5. ``signoff run --release`` then passed on all
four (Release 1.2, in ``runs/``). The views of release 1.2 are those that
this run builds.

Derivative D
------------

Derivative D is stepping C's design for a slot of 2,400.00 x 684.18 um, the
same height and 267.36 um shorter, for a chip that has 10% less area for
each instance (Lacewing-MCTX floorplan, Derivative D). It is run D18 (Back
ends 14, 16 and 17, in ``runs/``). Its function, registers, testbench (B1's),
constraints (C's, with B's hold uncertainty and transition limit) and
supplies are C's. The final database is ``build/flow/d/final.odb``, made
by ``make gds-d`` with ``flow/settings_d.mk``, its views are in
``build/views/d/`` (``make views-d``) and its sign-off configuration is
``signoff/lacewing_mctx_d.toml``.

What differs from C at the chip is the outline and what hangs on it.

=========================  ==================================  ==================================
item                       C                                   D
=========================  ==================================  ==================================
die                        2,667.36 x 684.18 um                2,400.00 x 684.18 um
die area                   1,824,955 um2                       1,642,032 um2
feed points                175 VDD, 175 VSS                    155 VDD, 160 VSS, C's that lie
                                                               inside D
=========================  ==================================  ==================================

The 39 west pins (``bst_*``) have B1's layer, box and height. The 33 east
pins (``iq_*``) have B1's layer, box and height, 267.36 um further west on
D's east edge. Every other pin moved along its edge:

==================================  ======  ===============================  ===============================
pins                                count   x in B1 and C (um)               x in D (um)
==================================  ======  ===============================  ===============================
``apb_*``, ``pclk``, ``presetn``    83      366.24 to 461.28, north edge     115.68 to 194.40, north edge
``clk``                             1       1,635.36, south edge             1,436.64, south edge
``rst_n``, ``test_mode``,           21      1,624.80 to 1,644.96, south      1,059.36 to 1,078.56, south
``scan_en``, ``scan_in[*]``,                edge                             edge
``scan_out[*]``
==================================  ======  ===============================  ===============================

``flow/pins_d.tcl`` holds every pin of D, and the abstract of D is checked
against it (``make pin-file-check-d``) and, for the west and east pins,
against B1's (``make pin-compare-d``).

D gives SIGNOFF PASS in run D18, with setup +0.021 ns at the slow corner
and hold +0.010 ns at 60 ps of uncertainty. Each SRAM input and each gate
that an SRAM output drives has an antenna diode beside it, and the kit's
antenna deck with a diode counted only from the metal that joins it finds
no marker. Its routed ECO stage clocks 19 chosen branches of the tree
later with delay cells, which the views include. Two of D's project checks
still miss (the clock report's lead windows at the fast corner and the
spare reach at one row end; open items of the README), and release 1.3,
which adds D, is not complete.

D's clock insertion delays are its own. Its register tree reaches further
from ``clk``, which now stands at the east end of the south gap, the
routed ECO stage clocks some branches later, and the latest core_clk
register arrives 0.80 ns later than in C at the slow corner.
Bring ``clk`` early by D's latest insertion delay below, and take the input
hold values from D's timing models. ``flow/insertion_d.tsv`` holds these
figures, written from D's views by ``make insertion-figures-d``, and ``make
insertion-compare-d`` holds the views to them.

=========  ======  ==================  ==================  ==================  ==================
clock      pin     earliest, slow      latest, slow        earliest, fast      latest, fast
=========  ======  ==================  ==================  ==================  ==================
core_clk   clk     0.89 ns             2.89 ns             0.41 ns             1.30 ns
apb_clk    pclk    0.45 ns             0.49 ns             0.21 ns             0.23 ns
=========  ======  ==================  ==================  ==================  ==================

The largest value in the hold_rising tables of D's core_clk inputs is
1.50 ns at the slow corner and 0.67 ns at the fast corner, both at
``scan_in[7]``, read from the views of run D18 (1.30 and 0.60 ns in C's
views by the same reading, as in Release 1.2 above), and no apb_clk input
needs hold above zero. They are met when the chip brings ``clk`` early by D's latest
insertion delay.

D draws 47.59 mW on the workload run (sign-off of D18), 2.06 mW more than
C, under the goal of 50.0 mW. The longer tree of the shorter outline takes
most of it. Sign-off's power of each instance splits as follows (``make
power-split``):

=================================  ==================  ==================
group                              C (G5)              D (D18)
=================================  ==================  ==================
clock tree, with its 71 gates      7.50 mW             8.83 mW
flip-flops                         14.04 mW            14.06 mW
SRAMs                              17.29 mW            17.28 mW
other logic                        6.71 mW             7.43 mW
total                              45.53 mW            47.59 mW
=================================  ==================  ==================

Views
-----

``make views`` writes the views of A into ``build/views/a/``, those of B
into ``build/views/b/``, those of B1 into ``build/views/b1/`` and those of C
into ``build/views/c/``. ``make views-one`` builds one set, for the database
and folder that you give in ``VIEWS_DB`` and ``VIEWS_OUT``, and the GDS is
then taken from the database's folder. The views are built again only when
the content of the database, the GDS, ``flow/views.tcl``, the constraints or
the settings files has changed.

===================================  ==========================================================
file                                 contents
===================================  ==========================================================
lacewing_mctx.gds                    layout, a copy of the GDS that the gds stage streamed and
                                     checked
lacewing_mctx.lef                    abstract with the signal pins, the supply pins and the
                                     obstructions
lacewing_mctx_slow_1p08V_125C.lib    timing model at the slow corner
lacewing_mctx_fast_1p32V_m40C.lib    timing model at the fast corner
lacewing_mctx_slow_1p08V_125C.spef   extracted parasitics of the routed block, slow corner
lacewing_mctx_fast_1p32V_m40C.spef   extracted parasitics of the routed block, fast corner
lacewing_mctx.v                      routed netlist without fill cells
lacewing_mctx_pg.v                   the same netlist with VDD and VSS, for LVS of the chip
lacewing_mctx_func.sdc               functional constraints with which the stepping was signed off
lacewing_mctx_shift.sdc              scan shift constraints with which the stepping was signed off
lacewing_mctx_func_resolved.sdc      functional constraints as written back by the timer
===================================  ==========================================================

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own, with only that corner's Liberty loaded and that corner's
parasitics extracted in the same session. With both corners loaded, the fast
model takes the clock-to-output of the slow corner, which would hide hold
misses at the top. The netlists, the abstract and the resolved constraints
come from the slow session. Both sessions run on two threads, one after the
other, and take under a minute together.

Outline and pins
----------------

The abstract is a BLOCK of 2,667.36 x 684.18 um with its origin at the lower
left corner, which is the die of the block. Its 177 signal pins lie on the
die edge, on Metal3 on the west and east edges and on Metal2 on the north
and south edges. Which ports sit on which edge, and the span of each edge,
is given in the pin table of Lacewing-MCTX floorplan, Pins. The ports
themselves are described in Lacewing-MCTX interface, Ports.

The abstract obstructs Metal1 to TopMetal1 over the whole outline. You reach
the signal pins from outside the block and can route across the block only
on TopMetal2.

Supplies
--------

VDD and VSS are the only supply pins, on TopMetal1 (USE POWER and USE
GROUND). Each net has 35 straps of 2.2 um that run the full height of the
block, 75.6 um apart, and the two nets alternate every 37.8 um. The first
VSS strap starts at x = 27.88 um and the first VDD strap at x = 65.68 um. A
few shorter TopMetal1 pieces of the macro grids belong to the same pins. The
block has one supply domain, because the SRAM supplies (VDD!, VDDARRAY! and
VSS!) are tied to VDD and VSS inside it.

Connect the chip's TopMetal2 straps down to these straps. The IR analysis of
the block assumed VDD and VSS straps on TopMetal2 that cross the block every
150 um, starting 75 um from the south edge, and fed each TopMetal1 strap only
at those crossings (175 points for each net). Your grid must feed the block
at least at those points, or the IR figures of Lacewing-MCTX floorplan,
Power grid no longer hold.

Fill and density
----------------

The block carries no metal fill and no Activ or GatPoly fill. Its rows are
closed with filler and decap cells, and every other gap is left empty, so
the chip's fill must bring each layer up to the kit's density rules. Run
the fill on the merged layout and not on the abstract, because the abstract
obstructs Metal1 to TopMetal1 over the whole outline and a fill tool that
honours it leaves the block's area empty.

The densities below were read from the GDS of run A12 over the block's
outline with ``scripts/layer_density.py``. The global rules apply to the
whole chip, so the block alone may lie under them, but the chip's fill must
make up the difference over its area.

===========  ==============  =====================
layer        block density   global rule of the kit
===========  ==============  =====================
Activ        32.7%           35 to 55%
GatPoly      20.8%           at least 15%
Metal1       27.4%           35 to 60%
Metal2       15.5%           35 to 60%
Metal3       18.9%           35 to 60%
Metal4       15.5%           35 to 60%
Metal5       11.9%           35 to 60%
TopMetal1    5.9%            25 to 70%
TopMetal2    0.0%            25 to 70%
===========  ==============  =====================

Keep these out of the fill inside the block:

* Activ and GatPoly fill belongs only outside the standard-cell rows and the
  macro outlines, that is in the macro halos of 5 um, the channels between
  macros and the strip between the core and the die edge (Lacewing-MCTX
  floorplan, Keep-outs and density). The rows are full of cells.
* Keep every fill layer out of the nine SRAM outlines. The macros' own
  layouts already reach 35 to 47% on Metal1 to Metal4, and no timing
  allowance was made for fill over their bit lines.
* Keep the kit's fill spacing to every drawn shape of the block, and leave
  the signal pins on the die edge (Metal2 on the north and south edges,
  Metal3 on the west and east edges) clear for the chip's wires.
* TopMetal1 fill goes between the block's straps, and TopMetal2 is the
  chip's own layer over the block.

The block was signed off without fill, so its extraction holds no coupling
to fill shapes. Extract the block with the chip's fill in place and time it
again at the top before tape-out.

Clocks
------

``clk`` carries core_clk and ``pclk`` carries apb_clk. Both trees are inside
the block, so the clock-to-output, setup and hold values of the timing
models already count from the clock pins. The models also give the delay
from each clock pin to its earliest and latest sink (min_clock_tree_path and
max_clock_tree_path). Budget the latest one at the top, so that the chip's
clock reaches ``clk`` and ``pclk`` that much earlier than its own registers.

The figures below were read from the timing views written from the final
database of run A13. B keeps A's clock tree, so its views give the same
insertion delays. They are for the rising edge and count from the pin
with a 0.10 ns transition, without the 5% on-chip variation of the
constraints.

=========  ======  ==================  ==================  ==================  ==================
clock      pin     earliest, slow      latest, slow        earliest, fast      latest, fast
=========  ======  ==================  ==================  ==================  ==================
core_clk   clk     0.88 ns             2.09 ns             0.42 ns             1.08 ns
apb_clk    pclk    0.48 ns             0.50 ns             0.23 ns             0.24 ns
=========  ======  ==================  ==================  ==================  ==================

The earliest core_clk sinks are the SRAM clock pins, which hang on early
branches of the tree (Lacewing-MCTX floorplan, Macro clocks). Note that the
data inputs are captured late in the tree, so the models ask for hold times
of up to 1.33 ns at the slow corner and 0.68 ns at the fast corner on the
core_clk inputs. These are met when the chip's clock arrives at ``clk``
early by the latest insertion delay above.

Modes and constraints
---------------------

The block has two modes, and it was signed off in both.

=================  ========  =========  ======================  =========================
mode               core_clk  apb_clk    scan_en and test_mode   constraints
=================  ========  =========  ======================  =========================
functional         7.10 ns   20.0 ns    0                       lacewing_mctx_func.sdc
scan shift         40.0 ns   40.0 ns    1                       lacewing_mctx_shift.sdc
=================  ========  =========  ======================  =========================

The two copies are the block's own constraints. Their port delays count from
the register nearest the mean clock arrival, which a helper of the sign-off
tool finds in the timer (``at_mean_arrival``), so they can only be read
where that helper is available. The resolved file was written by the timer
from the functional constraints after that search. Every port delay in it
names the chosen register clock pin (``-reference_pin``), so it needs
nothing but the netlist. In the resolved file every input, ``clk`` and
``pclk`` included, has a 0.10 ns input transition in place of the
sg13g2_buf_4 driving cell of the original, because the timing models were
written that way. ``write_timing_model`` would otherwise count the delay of
that buffer into the models: at a clock port into every arc, at a data input
into its setup and hold, so that the chip's own driver would add it a second
time. Written with the driving cell on the data inputs, A13's models gave
input hold values up to 31 ps lower at the fast corner and 142 ps lower at
the slow one than the models written without it, which would hide hold
misses at the top. The view check fails on a resolved file with a driving
cell.

The timing models describe the functional mode only. To time scan shift at
the top, use the netlist and the SPEF with ``lacewing_mctx_shift.sdc``.

Estimates and limits
--------------------

Some of the views are only as good as the kit data behind them:

* The SRAM timing in every view is the kit's Liberty for the 256x32 and
  64x64 macros. At the fast corner the kit gives the SRAMs at -55 C while
  the standard cells are at -40 C, and the fast views mix the two.
* The kit's extraction rules hold a single process corner, so both SPEF
  files carry the same parasitics, and the corners differ only in cell
  delay.
* The timing models are nominal, without the 5% derate of the block's
  constraints. Apply the chip's own on-chip variation to them.
* Setup and hold at the inputs are single values for a 0.10 ns transition at
  the port, with no driver delay in them: the chip's own driver and wire
  come on top. The clock-to-output tables cover loads from 0.001 to 1.2 pF.
* The abstract carries no antenna figures for its pins.

Checking the views
------------------

``make views-check`` builds the views of all three steppings if needed and then
runs ``scripts/check_views.py`` on each set. The script reads every file back and
fails on a missing file, a wrong macro name or size, a port of the RTL top
missing from the abstract, the models or the netlists, an extra signal pin,
missing supply pins, obstructions or clock pins, an iq output without a
clock arc, a SPEF without nets, or a fast clock-to-output that is not well
below the slow one (at most 0.75 of it). It is then run on the broken set in
``tests/cases/views_bad``, which it must reject.
