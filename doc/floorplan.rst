Lacewing-MCTX floorplan
=======================

The block is a flat 4:1 strip in which data flows from west to east. Burst
words enter on the west edge, pass the symbol buffer and the modulator, are
transformed between the two IFFT buffers in the middle and leave the filter
bank as I/Q samples on the east edge. The nine memories stand in two rows
along the long edges with their pins facing the central band, where all the
logic is placed. APB enters on the north edge west of the north row, and the
clock, resets and test ports enter through a gap in the south row.

Everything below is built by ``make synth``, ``make floorplan`` and ``make
place``, and the figures are those of the current RTL. The settings named in
capitals live in the flow's settings file (``flow/settings.mk``).

Outline
-------

The die and the core are fixed at the figures of release 1.0, which the
floorplan stage reads from ``DIE_AREA`` and ``CORE_AREA``. A new netlist
therefore moves neither the macros nor the pins nor the power grid, all of
which are derived from the outline.

======  =====================================  ========================
area    lower left to upper right (um)         size (um)
======  =====================================  ========================
die     0, 0 to 2,667.36, 684.18               2,667.36 x 684.18
core    10.08, 11.34 to 2,657.28, 672.84       2,647.2 x 661.5
======  =====================================  ========================

The figures were derived from the netlist of release 1.0, once the ABC
buffers were removed and every flip-flop had been swapped for its scan twin.

=================================  ================
quantity                           value
=================================  ================
logic cells (planned 32,000)       28,355
flip-flops                         3,788
clock gates                        71
tie cells                          4,595
cell area with scan flops          497,233 um2
macro area                         448,398 um2
=================================  ================

The macro area is six 256x32 macros of 416.64 x 118.78 um and three 64x64
macros of 784.48 x 64.36 um. At the starting utilization of 54%, macros
included, the core must be (497,233 + 448,398) / 0.54 = 1,751,000 um2. A
4:1 outline of that area is 661.5 um high (175 rows of 3.78 um) and
2,647.2 um wide (5,515 sites of 0.48 um). The die adds 10.08 um on the east
and west and 11.34 um on the north and south, which is whole sites and rows
and leaves the pins clear of the core.

The logic came out 11% below the planned 32,000 cells. Repair at placement
adds about 4,000 buffers, which raises the cell utilization of the core to
about 56%.

The floorplan stage still measures the starting area of every netlist, cells
and macros after tie repair, buffer removal and scan replacement, and keeps
it with the database. ``make floorcheck`` divides that area by the fixed core
area of 1,751,122.8 um2 and fails when the result lies more than 3 points
from 54% (``CORE_UTILIZATION_TOLERANCE`` and ``CORE_UTILIZATION``). Three
points is about 52,500 um2, a tenth of the synthesized cell area, and a
netlist that moves further needs its outline planned again. The check also
fails when the die or the core of the placed database differs from the
settings. In run F1 it read a starting utilization of 54.00% (945,631 um2).

Run F1 built stepping A from the fixed outline on 8 threads. Its floorplan
database and its final DEF, database and netlist are byte for byte those of
release 1.0, so the fixed figures change nothing in the layout.

Macro placement
---------------

The floorplan script finds each memory by its wrapper instance (for example
``u_ifft_buf0``), so the flat names of the netlist don't matter. Every macro
is fixed (FIRM) on the 0.48 um site grid and on a row boundary.

================  ==========  ===========  ======  ==========================
instance          macro       orientation  row     lower left corner (um)
================  ==========  ===========  ======  ==========================
u_ifft_buf0       64x64       R0           north   502.08, 604.80
u_pfb_coef        256x32      R0           north   1,326.72, 551.88
u_pfb_bank0       256x32      R0           north   1,783.68, 551.88
u_pfb_bank1       256x32      R0           north   2,240.64, 551.88
u_context         64x64       MX           south   10.08, 11.34
u_ifft_buf1       64x64       MX           south   834.72, 11.34
u_pfb_bank2       256x32      MX           south   1,783.68, 11.34
u_pfb_bank3       256x32      MX           south   2,240.64, 11.34
u_symbol_buffer   256x32      R0           stack   50.40, 158.76
================  ==========  ===========  ======  ==========================

The macros have all their pins on one long edge. R0 puts that edge at the
bottom of the north row and MX puts it at the top of the south row, so both
rows face the band. Neighbours in a row stand one channel
(``MACRO_CHANNEL``, 40 um) apart.

The north row is packed against the east end. It is 784.48 + 3 x 416.64 +
3 x 40 = 2,154.4 um long, which leaves 492 um of the north edge at the west
end for the APB pins and the APB slave. The south row is built from both
ends. u_context and u_ifft_buf1 start at the west edge and u_pfb_bank2 and
u_pfb_bank3 end at the east edge, so the two rows need 2,482.2 um and leave a
gap of 164.5 um between u_ifft_buf1 and u_pfb_bank2 for the south pins. The
two IFFT buffers overlap by 452 um in x, which is where the butterfly
between them is placed.

The symbol buffer stands over u_context with its pins down, so that the
burst input and the modulator share the space between the two memories. Its
distance from u_context (``STACK_GAP``) is twice a channel, 80 um, because
that space holds the interface registers and tie cells of both macros. Over
the 417 um where the two macros overlap, this is about 145 flip-flops and 150
tie cells, or 10,200 um2, which needs about 72 um of height at the 50%
density of the pin-edge strips. The symbol buffer also stands one channel
east of the core edge, so that the gap is open at both ends and the burst
wiring can reach it from the west. A first placement with a 40 um gap against
the west edge overflowed global routing there (see the run records).

Keep-outs and density
---------------------

The rows are cut under every macro and for ``MACRO_HALO`` (5 um) around it,
so no cell is placed next to a macro edge and the router keeps room to reach
the pins. Soft placement blockages fill the channels between neighbours in a
row, from the core edge to the pin edge, so that global placement doesn't
pack loose logic into them. Repair buffers may still go there.

Along every pin edge a strip of ``PIN_STRIP`` (20 um) is laid as a
placement blockage with a density cap of 50% (``PIN_STRIP_DENSITY``). The
capture register of each read must sit within about 50 um of its pin,
because the slow-corner clock-to-output of 5.2 to 5.3 ns leaves little of
the 7.10 ns period for wire. The legalizer keeps every cell out of a
blockage whatever its density cap, so the strips hold no cell once placed:
the final databases of A and C and the routed database of D13's flow,
counted cell by cell, have none there, and the capture registers, tie
cells and hold buffers stand in the rows just beyond the strips, 27 um and
more from the pins. The empty strips leave the pins' wiring room. D's
global-route stage takes the strips off and puts its antenna diodes there
(Derivative D, Diodes at the macros' edges).

Pins
----

Pins are placed by edge with Metal3 on the west and east edges and Metal2 on
the north and south edges. The regions are computed from the macro positions.
The pins are placed twice, once at the floorplan and again after a first
global placement, so that each bus lands next to its logic.

======  ===================================================  =============================
edge    ports                                                region
======  ===================================================  =============================
west    bst_valid, bst_ready, bst_carrier, bst_data,         40 um above u_symbol_buffer
        bst_strobe                                           to 40 um below the die top
east    iq_valid, iq_i, iq_q                                 between the two rows, 40 um
                                                             clear of each
north   apb_*, pclk, presetn                                 40 um from the west corner to
                                                             40 um before u_ifft_buf0
south   clk, rst_n, test_mode, scan_en, scan_in, scan_out    the gap between u_ifft_buf1
                                                             and u_pfb_bank2, 5 um clear
======  ===================================================  =============================

Note that no pin faces a macro that is flush with the edge. A pin there has
no way into the core below Metal5, and the first placement showed exactly
that congestion.

Power grid
----------

The grid is built in the floorplan stage. Scan replacement runs before it,
which is the order that avoids a known crash of scan replacement on this
kit.

=========  ====================  ==========  ========  =====================================
layer      direction             width (um)  pitch     purpose
=========  ====================  ==========  ========  =====================================
Metal1     east to west          0.44        rows      cell rails
TopMetal1  north to south        2.2         75.6 um   straps over the whole block, block pins
Metal5     east to west          2.0         12 um     over each macro, across its supply pins
=========  ====================  ==========  ========  =====================================

The Metal1 rails connect to TopMetal1 by via stacks wherever they cross. The
kit's stock grid does not reach the macros, whose VDD!, VDDARRAY! and VSS!
pins run north to south on Metal4. Each macro therefore gets its own Metal5
stripes, a VDD and a VSS stripe 4 um apart in every 12 um, connected down to
Metal4 and up to TopMetal1. In the 64x64 macro the periphery pins (VDD!)
cover the 38.8 um next to the signal pins and the array pins (VDDARRAY!) the
top 18.9 um, and the 12 um pitch puts at least one VDD stripe over each
region in both R0 and MX. VDD!, VDDARRAY! and VSS! are joined to VDD and VSS
by global connection.

TopMetal2 belongs to the chip. The chip is assumed to cross the block with
VDD and VSS straps every 150 um, so the IR analysis should feed each
TopMetal1 strap only at those crossings, which the floorplan stage lists in
its power_sources.toml report. With straps 75.6 um apart, a Metal1 rail
reaches a via stack within 37.8 um, and a TopMetal1 strap reaches a chip
strap within 75 um. The sign-off IR check holds the drop to 3% per rail.

The sign-off configuration lists these crossings as ``power.sources``, 175
points for each net, so that the block is fed only there. The chip straps
that run north to south lie parallel to the TopMetal1 straps and are taken
to feed nothing, which is the pessimistic reading. With the workload run of
the testbench as the activity, at the typical corner, the routed block
gives:

=====================  ================
figure                 value
=====================  ================
total power            56.5 mW
worst drop, VDD        5.4 mV (0.45%)
worst drop, VSS        1.3 mV (0.10%)
=====================  ================

Clock tree
----------

``make cts`` builds the trees on the placed database. ``clk`` enters in the
south pin gap and feeds a buffered trunk that runs east and west along the
band, with taps in each zone of the datapath. The leaves are clusters of at
most 8 sinks (``CTS_CLUSTER_SIZE``) within 50 um, because the Liberty fanout
limit of 8 also binds clock nets, and the root is rebuffered every 100 um
(``CTS_BUF_DISTANCE``). Each of the 71 clock gates gets a subtree of its own
behind it. ``pclk`` enters on the north edge beside the APB pins and feeds a
small tree in the west zone. Its root came out with 16 loads, so the stage
splits any clock net over the fanout limit into groups of 8 under new
buffers.

===========================================  ==================  ==================
figure                                       slow                fast
===========================================  ==================  ==================
core_clk registers                           3,702               3,702
core_clk latency, least to most              2.13 to 2.50 ns     1.13 to 1.35 ns
core_clk mean latency                        2.33 ns             1.21 ns
apb_clk latency (86 registers)               0.53 to 0.54 ns     0.23 to 0.24 ns
worst register clock pin slew                0.10 ns
clock buffers and dummy loads                1,229 and 156
===========================================  ==================  ==================

Port delays count from the register nearest the mean arrival, so the stage
sets ``::clock_tree_built`` and reads the constraints again before it
repairs anything. Every later stage reads them the same way.

Macro clocks
~~~~~~~~~~~~

The tree builder would put all nine macro clock pins on one macro tree, and
it ignores ``set_clock_latency`` on pins. The stage therefore takes A_CLK off
``clk`` before the tree is built and then hangs each macro on a branch of
its own. A branch starts at a buffer on an early tap of the ungated core tree
and ends at a driver beside the macro, which keeps the slew at A_CLK near
0.07 ns whatever cell heads the branch. The tap is chosen to arrive about
1.1 ns ahead of the macro's own interface registers. Slower head cells
(``SRAM_CLOCK_SLOWER``) then bring the lead to the stage's target of 0.8 to
1.0 ns at the slow corner (``SRAM_CLOCK_LEAD_MIN`` and
``SRAM_CLOCK_LEAD_MAX``), which lies inside the window of every macro below.

The lead L is the clock arrival at an interface register less the arrival at
A_CLK, both late arrivals of the rising edge. Every timed path between an
interface register and the macro bounds L, because its slack moves one for
one with the lead of its register. A path into the macro gains hold slack and
loses setup slack as L grows, and a read path does the opposite. Each path
therefore bounds L at the lead where its slack reaches its margin:

============================  =====  ============================
path                          check  bound
============================  =====  ============================
register to a macro input     hold   L >= L_path - (slack - m)
register to a macro input     setup  L <= L_path + slack
A_CLK to a capture register   setup  L >= L_path - slack
A_CLK to a capture register   hold   L <= L_path + (slack - m)
============================  =====  ============================

L_path is the lead of the path's own register and slack the timer's slack of
the path, read with the hold uncertainty of 60 ps that the B stepping applies
on its frozen tree. m is the hold margin of 50 ps (``HOLD_MARGIN``). The
bound is a property of the path alone, because L_path cancels against the
lead inside the slack. Taken from the timer, it includes the 5% clock
derate on both ends, the reconvergence credit and any exception. The window
of a macro is the intersection of the bounds of all its paths, and each bound
comes from the worst path of every pair of start and end, because the
registers differ in their own leads. Paths from one macro to another carry
no lead and are left to sign-off timing.

``make clock-report`` derives the windows on the extracted design at each
corner and fails when a lead lies outside its macro's window, when a window
is empty or when a macro has no path to derive it from. The windows of the
final database of run A13 are:

==========================  ==================  ==================
macro                       slow                fast
==========================  ==================  ==================
u_symbol_buffer             0.770 to 4.803 ns   0.388 to 1.691 ns
u_ifft_buf0                 0.733 to 4.900 ns   0.342 to 1.732 ns
u_ifft_buf1                 0.684 to 4.883 ns   0.325 to 1.725 ns
u_context                   0.999 to 4.830 ns   0.468 to 1.701 ns
u_pfb_bank0                 0.643 to 1.538 ns   0.328 to 1.724 ns
u_pfb_bank1                 0.659 to 1.597 ns   0.335 to 1.717 ns
u_pfb_bank2                 0.639 to 1.325 ns   0.328 to 1.720 ns
u_pfb_bank3                 0.703 to 1.649 ns   0.351 to 1.716 ns
u_pfb_coef                  0.579 to 4.871 ns   0.291 to 1.726 ns
==========================  ==================  ==================

The low end is set by the hold of a macro input, and the same path sets it at
both corners. The high end is set by the hold of a read into the register
named, except on the delay-line banks at the slow corner, where the setup of
the write data from the lane adder sets it. Registers without a prefix belong
to the macro's wrapper.

================  =====================================  ====================================  ===============
macro             low end                                high end, slow                        high end, fast
================  =====================================  ====================================  ===============
u_symbol_buffer   addr_q[1] to A_ADDR[1]                 rdata[16]                             rdata[16]
u_ifft_buf0       u_ifft.wdata[43] to A_DIN[43]          rdata[49]                             rdata[49]
u_ifft_buf1       u_ifft.wdata[28] to A_DIN[28]          rdata[46]                             rdata[46]
u_context         u_modulator.context_wdata[28] to       rdata[22]                             rdata[22]
                  A_DIN[28]
u_pfb_bank0       addr_q[2] to A_ADDR[2]                 u_pfb.u_north.add_bank to A_DIN[2]    rdata[12]
u_pfb_bank1       addr_q[2] to A_ADDR[2]                 u_pfb.u_north.add_bank to A_DIN[4]    rdata[10]
u_pfb_bank2       addr_q[5] to A_ADDR[5]                 u_pfb.u_south.add_bank to A_DIN[13]   rdata[21]
u_pfb_bank3       addr_q[1] to A_ADDR[1]                 u_pfb.u_south.add_bank to A_DIN[14]   rdata[11]
u_pfb_coef        u_pfb.apb_wdata_q[30] to A_DIN[30]     rdata[31]                             rdata[31]
================  =====================================  ====================================  ===============

In run A13 every interface register lies within its macro's window at both
corners. The low end has the least room. The earliest register of
``u_symbol_buffer`` lies 22 ps above the low end at the slow corner and 7 ps
above it at the fast corner, and that of ``u_context`` 26 ps and 27 ps above
it, so their address and write data keep little more than the 50 ps margin
of hold at 60 ps uncertainty. The B stepping must not slow the clocks of
these registers or speed up their data. The high end has 0.40 ns of room or
more, least on ``u_pfb_bank2`` at the slow corner.

Note that the write data of the delay-line banks (A_DIN) is not registered
in the wrapper. It comes from the lane adder, so the lead is taken from that
path. In run B11 sign-off read its worst setup path from
``u_pfb.u_south.add_bank`` to A_DIN of u_pfb_bank2, with 0.05 ns to spare.
In run A13 it reads +0.183 ns on that path, second only to
``u_pfb.u_north.add_bank`` to ``u_output.held_q[2]`` (+0.148 ns). The gain
over B11 was not traced to a single change.
On the flow's extraction of run A12 the same path has 6.14 ns of data delay
and 0.44 ns of slack, and three things limit it:

* The select from ``add_bank`` fans out to every south lane through a chain
  of four sg13g2_buf_1 fanout buffers (1.0 ns) and a sg13g2_nor2_1 that
  drives 60 fF with a slew of 0.78 ns (0.68 ns).
* The lane adder's carry chain takes about 1.9 ns, and two wire buffers
  carry its result to the pin edge of the bank (0.63 ns).
* The bank's clock leads the adder's registers by 0.91 ns, which the path
  loses in full.

Stronger cells in the select fan-out would gain about 0.5 ns. A lead nearer
the low end of the bank's window (0.49 ns at the slow corner) would gain up
to 0.4 ns, at the cost of hold slack at the bank's address and data inputs.
A register on the write data would remove the lead from the path, but it
delays every delay-line write by one cycle and changes the schedule of the
filter bank, so it is an RTL change that no report has asked for yet.

The stage writes the leads it reached to ``reports/4_cts_sram_clocks.txt``.

==========================  ====================  ======================  =========  =========
macro                       head cell             tap net                 lead slow  lead fast
==========================  ====================  ======================  =========  =========
u_symbol_buffer             sg13g2_buf_2          clknet_0_clk            0.93 ns    0.44 ns
u_ifft_buf0                 sg13g2_buf_2          clknet_1_0_0_clk_regs   0.92 ns    0.49 ns
u_ifft_buf1                 sg13g2_buf_2          clknet_1_0_1_clk_regs   0.97 ns    0.53 ns
u_context                   sg13g2_buf_2          clknet_1_1_0_clk        0.92 ns    0.47 ns
u_pfb_bank0                 sg13g2_buf_2          clknet_0_clk_regs       0.90 ns    0.45 ns
u_pfb_bank1                 sg13g2_buf_4          clk_regs                0.91 ns    0.36 ns
u_pfb_bank2                 sg13g2_buf_2          clknet_0_clk_regs       0.88 ns    0.44 ns
u_pfb_bank3                 sg13g2_buf_4          clk_regs                0.87 ns    0.33 ns
u_pfb_coef                  sg13g2_dlygate4sd1_1  clknet_1_1_1_clk_regs   0.83 ns    0.45 ns
==========================  ====================  ======================  =========  =========

Note that the east banks (u_pfb_bank1 and u_pfb_bank3) lie about 1.1 mm
from the trunk root, so they hang from the root net of the register tree
itself, and their fast lead is the smallest.

Lead trim after routing
~~~~~~~~~~~~~~~~~~~~~~~

The leads in the table above are estimates on placement parasitics, taken
over the mean arrival of each wrapper's own registers. On the extracted
routed tree the branches come out up to 0.3 ns faster, and the registers
that meet a macro's pins include registers outside its wrapper, so the
leads of the routed block ranged from 0.77 to 1.31 ns (run B10). The routed
repair therefore sets them again before it mends anything else.

A planning session extracts the routed block (``flow/eco_plan.tcl``). For
each macro it times the branch as routed on the extraction, and every chain
of up to two cells after the driver (``sg13g2_buf_1``, ``sg13g2_buf_2`` and
the three ``sg13g2_dlygate4sd*_1``) on placement parasitics against the same
branch without a chain. It keeps the chain that brings the leads over all
interface registers nearest to 0.83 to 0.97 ns, which is the stage's target
less 30 ps at both ends, as long as the hold slack at the macro inputs stays
at 50 ps or more. The plan is written to ``5_2_eco_plan.tcl`` and the
expected leads to ``reports/5_2_eco_sram_clocks.txt``. The repair then
builds the plan with every untouched cell locked, so that the branch drivers
and their neighbours keep their places and wires.

A trim can only move A_CLK later, by the chain, so a macro whose earliest
interface register already sits below 0.8 ns keeps that lead. A new head
cell could move it earlier, but the router then lays the branch of up to
800 um again, and in run B11 the leads of ``u_pfb_bank0`` came out 0.13 ns
below the plan for that reason. The plan therefore keeps every head cell
and trims with the chain only, so that the leads it measures are the ones
built. In run A12 the leads of ``u_symbol_buffer`` landed 40 to 48 ps below
the plan and every other macro within 25 ps of it.

A macro can only be centred in the 0.2 ns of the stage's target when its
interface registers arrive within 0.2 ns of each other. Those of
``u_symbol_buffer`` spread over 0.26 ns and those of ``u_context`` over
0.25 ns on the extracted tree, although they lie within 0.08 ns on the
placement estimate that the tree stage balances. Giving each macro's
interface registers leaf clusters of their own beside its pin edge, on one
tap, did not narrow the spread on the estimate either and widened it for
five macros. The clock report therefore holds each lead to its macro's
window (Macro clocks) and not to the stage's target.

The table gives the leads that the clock report reads on the final database
of run A12 at the slow corner, and how many interface registers lie outside
the target of 0.8 to 1.0 ns. Every lead lies within its macro's window.

==========================  =========================  ==================  ==================  ==============
macro                       trim, A12                  lead, B11           lead, A12           outside target
==========================  =========================  ==================  ==================  ==============
u_symbol_buffer             sg13g2_dlygate4sd1_1       0.797 to 1.063 ns   0.791 to 1.049 ns   18
u_ifft_buf0                 none                       0.827 to 0.975 ns   0.884 to 1.026 ns   21
u_ifft_buf1                 none                       0.861 to 1.053 ns   0.773 to 0.967 ns   42
u_context                   none                       1.012 to 1.267 ns   1.025 to 1.271 ns   121
u_pfb_bank0                 sg13g2_buf_2               0.735 to 0.875 ns   0.869 to 1.009 ns   27
u_pfb_bank1                 sg13g2_dlygate4sd1_1       0.847 to 0.987 ns   0.850 to 0.990 ns   0
u_pfb_bank2                 sg13g2_buf_1               0.870 to 0.928 ns   0.868 to 0.927 ns   0
u_pfb_bank3                 sg13g2_dlygate4sd1_1       0.854 to 0.912 ns   0.930 to 0.987 ns   0
u_pfb_coef                  none                       0.852 to 0.936 ns   0.798 to 0.881 ns   4
==========================  =========================  ==================  ==================  ==============

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The B stepping cuts the transition limit to 0.8 ns and raises the hold
uncertainty to 60 ps on a frozen tree. A has the same margins in its flow
only, so that B finds little to mend. Repair uses a slew margin of 33% on the
1.2 ns limit (``SLEW_MARGIN``), which is 0.8 ns, as at placement, where no
net was left above that after repair. Hold is repaired at both corners with
a margin of 50 ps (``HOLD_MARGIN``), which covers the 20 ps that B adds and
30 ps for the difference between placement parasitics and extraction. Hold
repair runs with ``scan_en`` and ``test_mode`` free, so that the shift paths
between neighbours in a chain are covered too. Setup is repaired with a
margin of 0.3 ns (``CTS_SETUP_MARGIN``) because setup reads worse at global
route.

Scan
----

Every flip-flop is replaced by its scan twin (for example sg13g2_dfrbpq_1
by sg13g2_sdfrbpq_1) in the floorplan stage, with SCE on ``scan_en``. The
chains are stitched after global placement. The core flip-flops are split by
x into 8 strips of equal count, one chain each, and the APB flip-flops form
chain 8. Within a chain the flip-flops are ordered in bands of ten rows,
alternating east and west. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``, and the tie that held ``scan_out[i]`` low in the RTL is
removed.

=======  ========  ==========
chain    domain    flip-flops
=======  ========  ==========
0 to 7   clk       462 or 463
8        pclk      86
=======  ========  ==========

A chain never crosses a clock domain, and it never ends on the first stage of
a synchronizer, because that stage must feed nothing but the second stage
once case analysis has removed the scan paths.

Routing layers
--------------

Signals route on Metal2 to Metal5, with pins on Metal2 and Metal3.
TopMetal1 carries only supply, and nothing is drawn on TopMetal2. Global
routing derates Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15.

Placement
---------

Global placement runs with routability weights at a target density of 0.60.
Timing-driven placement is left off (``GPL_TIMING_DRIVEN`` is 0), as is
usual on this kit once the netlist holds scan flops, and setup is left to
repair. It runs twice,
first without the pins and then again after they have been placed next to
their logic. The chains are stitched next, so that repair sees their wires.

``repair_design`` then works to a slew margin of 33%, which aims at the
0.8 ns limit of the B stepping instead of the 1.2 ns of this one, so that the
ECO finds few slew faults to mend. ``repair_timing`` works to a setup margin
of 0.6 ns (``SETUP_MARGIN``) over the placement estimate. A global route of
the placed design reads setup 0.6 ns worse than the placement estimate, and
the margin brings the routed estimate to within 0.27 ns of zero (see the run
records). The functional case analysis holds during setup repair, since the
scan controls would otherwise create paths between the two clocks that
exist in no mode.

========================================  ==================
figure of the reference placement         value
========================================  ==================
setup worst slack, placement estimate     +0.188 ns
setup worst slack, global route           -0.269 ns
setup TNS, global route                   -0.776 ns
global route overflow                     0
design area, cells and macros             986,025 um2 (56%)
========================================  ==================

Spare cells
-----------

The B stepping carries clusters of spare cells, so that a later fix of the
logic can be made by a change of the metal layers alone. The ECO places them
as its last placement step (``eco/spares.tcl``), after the slew and hold
repair has been legalized and counted and before the changed nets are
routed. Every cell of A keeps its place, because all other cells are locked
while the detailed placer legalizes the spares.

Every cluster holds the same 16 cells. The mix covers a small control fix of
this RTL, in which a few AND-OR terms, inversions and one register are the
usual need.

=====================  =====  ==============================================
cell                   count  use
=====================  =====  ==============================================
sg13g2_nand2_1         3      gating and decoding
sg13g2_nor2_1          1      gating and decoding
sg13g2_inv_1           2      polarity
sg13g2_mux2_1          1      select
sg13g2_xor2_1          1      compare or toggle
sg13g2_a21o_1          2      AND-OR term, two because a fix often needs more
sg13g2_buf_1           1      drive on a long new wire
sg13g2_dlygate4sd3_1   1      hold delay
sg13g2_sdfrbpq_1       1      register with asynchronous reset and scan pins
sg13g2_antennanp       1      antenna diode for a new long wire
sg13g2_tielo           1      low level for every spare input
sg13g2_tiehi           1      high level for the fix, output left open
=====================  =====  ==============================================

The instances are named ``spare_cNN_`` followed by the cell name without its
``sg13g2_`` prefix, with an index where a cell appears more than once (for
example ``spare_c07_nand2_1_2`` and ``spare_c07_tielo``). The tie net of a
cluster is ``spare_cNN_lo``.

Grid
~~~~

The clusters stand on a grid of 180 by 125 um. That is one cluster in every
22,500 um2, the same as on a 150 um square grid, with the shorter pitch
across the band between the two macro rows. The 15 columns are centred on
the core (x = 73.7 um + 180 um steps). The first of the five lines runs
through the middle of the gap between u_context and the symbol buffer
(y = 117 um), clear of both pin-edge strips, and the others follow at
242, 367, 492 and 617 um. The settings are ``SPARE_PITCH_X``,
``SPARE_PITCH_Y``, ``SPARE_FIRST_LINE`` and ``SPARE_REACH`` in the ECO
settings file (``eco/settings.mk``).

A grid point that falls in a macro keep-out (the macro and its 5 um halo), a
pin-edge strip or a channel between two macros of a row is skipped. Of the 75
points, 18 fall in a keep-out and 2 in the channels between u_pfb_bank2 and
u_pfb_bank3 and between u_pfb_bank0 and u_pfb_bank1. Every other point had
room, so the block carries 55 clusters (880 cells).

Each point tries its own place and eight places half of ``SPARE_REACH``
(25 um) away, and keeps the one that packs the cluster tightest. The cells
are put on free sites nearest the centre, the widest first, and never in a
keep-out, a pin-edge strip or a channel. All cells of a cluster lie within
20.4 um (Manhattan) of its centre, and the detailed placer moved none of them.

Ties and supplies
~~~~~~~~~~~~~~~~~

Every input of a cluster (28 pins) is on its sg13g2_tielo. The flip-flop's
CLK, D, SCD, SCE and RESET_B are low, so that it is held in reset and joins
no clock tree, reset tree or scan chain. All outputs and the sg13g2_tiehi
output are left open, and the diode is not connected. The spares are joined
to VDD and VSS by the global connection rules, like every other cell.

The Liberty ``default_max_fanout`` is 8, and sign-off applies that limit to
every net, but its fanout check does not count a tie net. With 28 loads on
each tie net, sign-off reads a worst fanout of 8 on ``_33333_/Y``, so one low
tie serves the cluster.

Every spare but the flip-flop is marked dont_touch, which keeps later repairs
from sizing, removing or using it. Note that a dont_touch cell can't have a
pin moved to another net, so the fix must clear the mark on each spare it
uses. The flip-flop is left free because a dont_touch flip-flop stops the
clock tree builder.

Change budget
~~~~~~~~~~~~~

The spares count against the ECO's limit of 3% of A's cells. The ECO's own
report (``reports/5_eco_changes.txt``) stops the run above it, and ``make
eco-changes`` counts the DEFs after routing.

=====================================  ======
cells                                  count
=====================================  ======
repair, added                          95
repair, resized                        15
antenna diodes of the routing          7
spare cells                            880
total                                  997
limit (3% of 38,991)                   1,169
=====================================  ======

Coverage
~~~~~~~~

``make spare-distance`` reads B's final DEF and gives, for each kind of
spare, the largest Manhattan distance from any logic cell (fill, tie, diode,
spare and macro excluded) to the nearest spare of that kind. It fails above
225 um. The grid leaves no logic cell of B more than 182 um from a grid
point, a cluster's centre may lie 25 um off its point, and its cells lie
within about 20 um of the centre. It is part of ``make checks-b``.

Run E2, the B stepping of release 1.1 (``make gds-b`` at 8 threads), gives:

=====================  =====  =================  =====================
kind                   count  largest distance   farthest logic cell
=====================  =====  =================  =====================
sg13g2_nand2_1         165    186.4 um           output9106
sg13g2_nor2_1          55     198.2 um           _55685_
sg13g2_inv_1           110    194.2 um           output9106
sg13g2_mux2_1          55     198.8 um           output9106
sg13g2_xor2_1          55     190.6 um           output9106
sg13g2_a21o_1          110    189.0 um           output9106
sg13g2_buf_1           55     198.4 um           _55684_
sg13g2_dlygate4sd3_1   55     195.4 um           _55683_
sg13g2_sdfrbpq_1       55     207.1 um           output9106
sg13g2_antennanp       55     195.3 um           wire7607
sg13g2_tielo           55     200.5 um           _55683_
sg13g2_tiehi           55     200.8 um           output9106
=====================  =====  =================  =====================

The farthest cells lie at the south edge of the pin gap (output9106, an
output buffer at 1,626.7, 13.2 um) and along the pin edge of u_pfb_bank3
(three gates near 2,320, 153 um), where the grid points over the south
macros are skipped.

Sign-off
~~~~~~~~

Sign-off counts every cell with a clock pin as a sink of the clock tree and
every flip-flop as an end point of the logic, whatever drives them. Without
an exception the frozen check fails on the 55 spare flip-flops::

    fail clock_tree: 55 changes: spare_c00_sdfrbpq_1 (added), spare_c01_sdfrbpq_1 (added), ...
    fail logic: 55 changes: spare_c00_sdfrbpq_1 (added), spare_c01_sdfrbpq_1 (added), ...

The B configuration therefore lists ``spare_*`` under ``except`` of
``[frozen]``, with that reason.

Use in stepping B1
~~~~~~~~~~~~~~~~~~

Stepping B1 rewires 16 spares of five clusters in the west of the core
(``eco/eco_b1.tcl`` with the gate patch ``eco/b1/patch.tcl``). Each role of
the patch takes the free spare of its kind nearest the cells that it
connects. A spare flip-flop's clock joins the nearest ungated core_clk leaf
that already clocks the burst input or the registers and has at most 7
loads, its reset and scan enable join the nearest nets of their kind with a
free load, and it is stitched into the core chain link that it lengthens
least, through the spare delay cell of its cluster. A tie-high pin takes the
tiehi cell of its own cluster, which then gets a net. The script stops where
a net that the patch taps already has 8 loads, so that such a tap must be
written into the patch through a spare buffer. A net that breaks the antenna
rules after routing joins the spare diode nearest the gate that breaks them.
Run E3 needed neither. Its spares, rerouted nets and wire are in the run
record (Back end 11).

Stepping C
----------

Stepping C is built from synthesis with B1's RTL and the floorplan of A:
the same die, core, macro rows and orientations, power grid and TopMetal1
feed points. Its own settings (``flow/settings_c.mk``) are read after the
shared ones and set B's constraints from the first stage, the pins, the
spare clusters and the clock tree below.

Pins
~~~~

The flow's own pin placement follows the placed logic, so it would move
C's pins away from B1's. C places its pins from ``flow/pins_b1.tcl`` instead,
which ``scripts/write_pin_file.tcl`` (``make pin-file``) writes from B1's
final database. The file places each of the 177 signal pins on its layer
with B1's exact box, at the floorplan and again after global placement.
``make pin-file-check`` sources it twice into A's floorplan and compares
every pin with B1's, and ``make pin-compare`` compares C's abstract with
B1's.

Spare cells
~~~~~~~~~~~

C carries B's clusters on B's grid, placed right after the detailed
placement of the logic (``eco/spares.tcl`` from the place stage), with one
sg13g2_buf_4 more in each. A spare sg13g2_buf_1 can't drive a new net of
200 um within the 0.8 ns limit. Each cluster has five low ties, one for each
input of its widest cell, the flip-flop, and the n-th input of every spare
goes to the n-th tie. A single tie for the cluster put two inputs of one
cell on one net, and in run G1 the router joined two parts of such a net
through the two input pins of a NAND2, which its own check counts as a
connection and the extraction does not. The channels between macros of a
row are hard blockages in C, so that no tree or repair buffer is legalized
into them, out of reach of the clusters (run G2 put a tree buffer there,
227 um from the nearest spare sg13g2_buf_1).

Clock tree
~~~~~~~~~~

The tree of A gives every clock net its sg13g2_buf_16 and a repeater every
100 um, and it draws a third of the block's power. The Liberty fanout limit
of 8 still holds every clock net, so C needs as many leaf nets as A. Its
saving comes from the size of each driver and from the levels above the
leaves.

The tree builder balances the tree with sg13g2_buf_2 to sg13g2_buf_8
(``CTS_BUFFERS``), a sg13g2_buf_8 at each root, a repeater every 200 um
(``CTS_BUF_DISTANCE``) and sg13g2_buf_2 at the leaves, without dummy loads.
The stage then sizes every leaf driver (``flow/clock_power.tcl``). Each one
starts as sg13g2_buf_1 and grows one size at a time while the slowest
rising edge at its clock pins exceeds ``CLOCK_LEAF_SLEW`` at the typical
corner, which the C stages load as a third corner. Sign-off judges the
clock-pin slew at that corner against 150 ps. The target of 0.11 ns on
placement parasitics leaves room for the routed wire, which added
17.5 ps in run G5
(127.5 ps at sign-off). The levels above the leaves keep the sizes that the tree
was balanced with. Sizing them down as well saved 1 to 2 mW more in the
tree trials but made the latest register up to 1.9 ns later (Back end 13,
Tree trials).

A repeater every 200 um holds the 0.8 ns limit with margin. The worst slew
of any tree pin in run G5 is 0.290 ns at the slow corner, at the input of
the root buffer.

Macro clocks and the east banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro clocks hang on early branches of the register tree as in A
(Macro clocks). The arrivals at the interface registers of a macro spread
wider behind C's small leaf drivers, 0.31 ns at u_ifft_buf1 in run G2
against 0.20 ns in B1, so the lead to their mean is raised to 1.1 ns
(``SRAM_CLOCK_LEAD``, window 1.0 to 1.2 ns for the tap and the trim). Every
lead of run G5 lies inside its macro's window at both corners.

The east delay-line banks (u_pfb_bank1, u_pfb_bank3) hang from the root of
the register tree, ``clk_regs``, so no tap can lead them more. Their lead is
the east registers' latency less the delay from the root to A_CLK, and a
trim only lowers it. The east registers' latency must therefore stay at or
above the low end of the bank's window plus that delay:

=============  ======  ==============  ===============  ================  ====================  ======
macro          corner  A_CLK arrival   window low end   east latency at   earliest interface    margin
                                                        least             register
=============  ======  ==============  ===============  ================  ====================  ======
u_pfb_bank1    slow    1.022 ns        0.600 ns         1.622 ns          2.013 ns              0.391 ns
u_pfb_bank1    fast    0.490 ns        0.307 ns         0.797 ns          0.879 ns              0.082 ns
u_pfb_bank3    slow    0.964 ns        0.534 ns         1.498 ns          2.038 ns              0.540 ns
u_pfb_bank3    fast    0.454 ns        0.285 ns         0.739 ns          0.889 ns              0.150 ns
=============  ======  ==============  ===============  ================  ====================  ======

The figures are those of the clock report on the final database of run G5,
with the trim cells of each branch included in the A_CLK arrival. The fast
corner binds, and u_pfb_bank1 has 82 ps of room there.

The levels above the leaves keep the sizes that the tree builder balanced,
and in run G5 every east interface register stays above the bound by the
margin shown. With the lead raised, u_ifft_buf1, u_pfb_bank0, u_pfb_bank2 and
u_pfb_coef hang from ``clk_regs`` too, and u_symbol_buffer, u_ifft_buf0 and
u_context from the net of the root buffer, so the same kind of bound holds
for their registers. The clock report checks every one of them against its
window at both corners.

Insertion delay
~~~~~~~~~~~~~~~

C's small leaf drivers are slower at the slow corner relative to the fast
one than B1's sg13g2_buf_16, so the ratio of its latencies differs.

=========  ======  ===============  ========  ========  ==========
clock      corner  bound            B1 (E3)   C (G5)    difference
=========  ======  ===============  ========  ========  ==========
core_clk   slow    earliest         0.878 ns  0.642 ns  -0.236 ns
core_clk   slow    latest           2.095 ns  2.089 ns  -0.007 ns
core_clk   fast    earliest         0.424 ns  0.312 ns  -0.112 ns
core_clk   fast    latest           1.085 ns  0.942 ns  -0.144 ns
apb_clk    slow    earliest         0.484 ns  0.442 ns  -0.043 ns
apb_clk    slow    latest           0.502 ns  0.479 ns  -0.024 ns
apb_clk    fast    earliest         0.228 ns  0.209 ns  -0.020 ns
apb_clk    fast    latest           0.240 ns  0.226 ns  -0.014 ns
=========  ======  ===============  ========  ========  ==========

The figures are read from the timing views (``make insertion-compare``), at
the 0.10 ns input transition at which they were written. The earliest
core_clk sinks are the SRAM clock pins, which C leads by 0.2 ns more, and
the latest register at the slow corner lands within 7 ps of B1's.

A delay in front of the root can't bring both corners within 0.1 ns of B1's.
It adds at the slow corner about three times what it adds at the fast one
(sg13g2_buf_4 0.29 and 0.105 ns, Back end 13), so the fast latest would
reach B1's only with the slow latest 0.2 ns past it. Matching B1 would take
the leaf drivers back toward sg13g2_buf_16, which is the power that C saves.
C therefore keeps its own insertion delays, and the chip re-times with C's
views (Lacewing-MCTX integration, Release 1.2). ``flow/insertion_c.tsv``
holds the figures, written from C's views by ``make insertion-retime``, and
``make insertion-compare`` holds the views to them wherever they miss B1's.

Before and after
~~~~~~~~~~~~~~~~

===================================  ==================================  ====================================
figure                               B1 (E3)                             C (G5)
===================================  ==================================  ====================================
leaf drivers                         757 sg13g2_buf_16                   417 sg13g2_buf_2, 181 sg13g2_buf_4,
                                                                         151 sg13g2_buf_1, 4 sg13g2_buf_8
trunk and level buffers              497 sg13g2_buf_16, 2 sg13g2_buf_8   324 sg13g2_buf_8, 13 sg13g2_buf_2,
                                                                         10 sg13g2_buf_1, 1 sg13g2_buf_4
macro branches and dummy loads       179, 156 of them dummy loads        25, no dummy loads
clock tree power (with 71 gates)     18.67 mW                            7.50 mW
flip-flop power                      14.33 mW                            14.04 mW
core_clk latency, slow               1.955 to 2.498 ns                   1.863 to 2.433 ns
core_clk skew, slow                  0.543 ns                            0.570 ns
core_clk latency, fast               0.896 to 1.224 ns                   0.805 to 1.054 ns
core_clk skew, fast                  0.328 ns                            0.249 ns
worst tree slew, slow and fast       0.395 and 0.184 ns                  0.290 and 0.149 ns
clock-pin slew, typical (sign-off)   67.5 ps                             127.5 ps
hold-buffer share                    0.41% (155 cells)                   0.44% (158 cells)
total power, workload                56.61 mW                            45.53 mW
===================================  ==================================  ====================================

The power is sign-off's own on the workload run at the typical corner,
split by ``make power-split``. The latencies, skews and slews come from
``make clock-report`` and ``make clock-slew`` on the final databases, at
the 60 ps of hold uncertainty of B, with the 5% clock derate. The tree's
saving is 11.2 mW, and the flip-flops draw 0.3 mW less.

Derivative D
------------

Derivative D is stepping C's design in a slot of 2,400.00 x 684.18 um, the
same height as A's and 267.36 um shorter. It has C's netlist (B1's
synthesis), constraints, spare mix and clock-tree method. Its settings
(``flow/settings_d.mk``) are read after C's, and its macro plan is
``flow/macros_d.tcl``, which the floorplan stage sources in place of A's
(``MACRO_PLAN``). The runs that led to this plan are in Back end 14.

Outline
~~~~~~~

======  =====================================  ========================
area    lower left to upper right (um)         size (um)
======  =====================================  ========================
die     0, 0 to 2,400.00, 684.18               2,400.00 x 684.18
core    10.08, 11.34 to 2,389.92, 672.84       2,379.84 x 661.5
======  =====================================  ========================

The core is 4,958 sites by 175 rows, 1,574,264 um2. D's first floorplan
measured a starting area of 945,631 um2 (cells after scan replacement and
macros), which is 60.1% of the core against 54% in A to C. ``make
floorcheck-d`` holds D to ``CORE_UTILIZATION`` = 60 within 3 points, to
its own outline, rows and macro plan, and to its pin edges.

Macro placement
~~~~~~~~~~~~~~~

================  ==========  ===========  ==============================
instance          macro       orientation  lower left corner (um)
================  ==========  ===========  ==============================
u_ifft_buf0       64x64       R0           234.72, 604.80
u_pfb_coef        256x32      R0           1,059.36, 551.88
u_pfb_bank0       256x32      R0           1,516.32, 551.88
u_pfb_bank1       256x32      R0           1,973.28, 551.88
u_ifft_buf1       64x64       MX           234.72, 298.62
u_symbol_buffer   256x32      R0           602.40, 158.76
u_context         64x64       MX           10.08, 11.34
u_pfb_bank2       256x32      MX           1,516.32, 11.34
u_pfb_bank3       256x32      MX           1,973.28, 11.34
================  ==========  ===========  ==============================

C's south row is 2,402 um of macros, and with its channels it no longer fits
in 2,380 um. The north row and the east banks keep C's order, orientation
and channels, packed against D's east end, which moves them 267.36 um west.
u_ifft_buf1 leaves the south row and stands under u_ifft_buf0 with its pins
up, and the two buffers face each other across the IFFT stack gap, which
holds the butterfly and the interface registers of both. u_context stays
on the south edge at the west end, and u_pfb_bank2 and u_pfb_bank3 at the
east end.

u_symbol_buffer stands over u_context with its pins down, as in A, but
under the east end of u_ifft_buf1 (x 602.40 um) instead of one channel from
the west edge. An SRAM can't be crossed north to south, so any space that
macros close on three sides takes logic whose loads lie beyond them, and
the placer's wire model doesn't see that. With u_symbol_buffer at A's place,
the space under u_ifft_buf1 east of it opened only eastward and took the
IFFT's control away from its loads in the gap (runs D1 and D4). Where it
stands now, the only closed space is the west end between u_context's pin
edge and u_ifft_buf1, which opens to the north through the west end of the
gap and to the east along the row between u_context and u_symbol_buffer.
The modulator, the burst input and the APB logic fill it.

Two hard blockages keep logic out of places it could only leave round a
macro. One fills the 21 um slot between the back edges of u_symbol_buffer
and u_ifft_buf1. The other fills the corner under u_ifft_buf1 from 65 um
east of its west end to u_symbol_buffer, 58 um deep
(``WEST_CORNER_OPEN``, ``WEST_CORNER_DEPTH``). Run D6 placed the frame
sequencer's ``frame_odd`` and parts of the IFFT load there, under the
buffer's back edge, and 77 nets went round its west end.

IFFT stack gap
~~~~~~~~~~~~~~

The gap (``IFFT_STACK_GAP``) is sized like the west stack gap of A, from
the logic it must hold. A synthesis of B1's IFFT alone with the slow
Liberty gives the butterfly, its 435 flip-flops and their input cones, as
81,171 um2, and 87,500 um2 once every flip-flop is a scan flip-flop. Each
buffer has 137 interface registers (address, write data, read data and
three strobes), 8,700 um2 of scan flip-flops.

==============================================  ==========  =============
part                                            area (um2)  height (um)
==============================================  ==========  =============
interface registers, both buffers, at 50%       17,400      44.4
butterfly at the placement density of 0.60      87,500      185.9
halos of both buffers                           --          10.0
total                                                       240.3
==============================================  ==========  =============

The heights are over the 784.48 um over which the buffers face each other.
``IFFT_STACK_GAP`` is 241 um, and the plan puts u_ifft_buf1's lower edge on
the row boundary at or below it, so the gap is 241.82 um. That is nearly the
most the west stack allows, since u_ifft_buf1 must stand clear of
u_symbol_buffer, whose top edge is at 277.54 um.

Pins
~~~~

The west and east pins keep B1's layer, box and height above the south
edge, so that the chip's wiring to the neighbours lines up, with the east
pins on D's east edge. The APB pins go to the north edge west of
u_ifft_buf0. ``clk`` stands alone at the east end of the south gap, near
u_pfb_bank2 and u_pfb_bank3, because the east delay-line banks hang from
early taps of the register tree and a root far from them lowers their
lead (0.82 ns for u_pfb_bank1 in run D4 with ``clk`` at x 843 um). The
reset and test pins go to the south gap east of u_symbol_buffer, since the
gap's west part lies under that macro.

D's first placements take their pins from ``flow/pins_d_plan.tcl``, which
reads the west and east pins from B1's pin file and places the rest by edge
region. Once a placement is accepted, ``make pin-file-d`` writes all 177
pins from that database into ``flow/pins_d.tcl``, and every later run of D
reads that file. ``make pin-compare-d`` compares the west and east pins of
D's abstract with B1's, the east pins from each die's own east edge, and
``make pin-file-check-d`` compares the abstract with the pin file.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps keep A's pitch of 75.6 um and offsets from the west
edge and stop at D's east edge, and each macro has its Metal5 stripes in its
new place. The chip's TopMetal2 straps still cross the slot every 150 um
from 75 um above the south edge. D's feed points are therefore C's whose
straps stand inside D, 155 for VDD and 160 for VSS, listed as
``power.sources`` in D's sign-off configuration.

Spare cells
~~~~~~~~~~~

D carries C's clusters on its own grid. B's grid cut to D's outline would
leave the stack gaps and the east corner out of reach. D's 14 columns stand
174 um apart, the outer ones 58.9 um from the short core edges, and its
lines 113 um apart from y 45 um: in the south gap under u_symbol_buffer
(45), in the west end under u_ifft_buf1 (158 and 271), in the IFFT stack gap
(384 and 497) and in the APB corner (610), and at 158, 271, 384 and 497 in
the band between the east macro rows. A point in a keep-out, a channel or a
blockage is skipped, as is one without room for its cluster within 25 um.

Clock tree
~~~~~~~~~~

D builds its tree with C's method (Lacewing-MCTX floorplan, Stepping C,
Clock tree): no clock net over 8 loads, each leaf driver the smallest size
whose clock pins see 0.11 ns at the typical corner on placement
parasitics, repeaters every 200 um, and each clock gate driving its own
leaves. The routed ECO stage then grows any leaf driver whose pins see more
than 0.125 ns on the extraction (``CLOCK_LEAF_SLEW_ROUTED``), and any macro
clock head whose branch sees more than 0.6 ns at the slow corner
(``SRAM_HEAD_SLEW``). In run D11 no leaf driver had to grow, and the heads
of u_symbol_buffer and u_context grew to sg13g2_buf_2 and sg13g2_buf_4.
D's setup repair at the tree stage strings rebuffer chains as C's does,
and the stage removes them by name (Back end 14 traces their cause).

Eight macros hang from taps of the trunk ahead of the register tree, and
u_pfb_coef from the net of the root buffer (``clknet_0_clk``), where no tap
can lead it more. Its lead is its interface registers' latency less the
delay from that net to A_CLK, and a trim only lowers it, so those
registers' latency must stay at or above the low end of its window plus
that delay:

=============  ======  ==============  ===============  ================  ====================  ======
macro          corner  A_CLK arrival   window low end   latency at least  earliest interface    margin
                                                                          register
=============  ======  ==============  ===============  ================  ====================  ======
u_pfb_coef     slow    1.330 ns        0.581 ns         1.911 ns          2.368 ns              0.457 ns
u_pfb_coef     fast    0.586 ns        0.294 ns         0.880 ns          1.010 ns              0.130 ns
=============  ======  ==============  ===============  ================  ====================  ======

The clock report derives each macro's lead window from its paths and
holds every interface register to it. Run D11:

================  =============  =============  =============  =============
macro             lead, slow     window, slow   lead, fast     window, fast
================  =============  =============  =============  =============
u_symbol_buffer   0.692-1.134    0.637-4.742    0.280-0.521    0.314-1.674
u_ifft_buf0       1.038-1.603    0.798-4.777    0.435-0.702    0.376-1.685
u_ifft_buf1       0.992-1.585    0.903-4.769    0.400-0.689    0.417-1.682
u_context         1.036-1.201    0.952-4.771    0.409-0.527    0.443-1.681
u_pfb_coef        1.038-1.438    0.581-4.760    0.424-0.699    0.294-1.682
u_pfb_bank0       1.112-1.201    0.597-1.492    0.496-0.538    0.313-1.718
u_pfb_bank1       1.053-1.141    0.622-1.629    0.456-0.498    0.320-1.706
u_pfb_bank2       0.994-1.218    0.521-1.394    0.450-0.547    0.265-1.724
u_pfb_bank3       1.042-1.267    0.611-1.817    0.474-0.570    0.316-1.710
================  =============  =============  =============  =============

The figures are in ns, from ``make clock-report`` on D11's final database.
Every lead lies in its window at the slow corner. At the fast corner 18
interface registers of u_context, 5 of u_ifft_buf1 and 1 of
u_symbol_buffer lie below the window's low end, which keeps 50 ps of hold
margin over the 60 ps of uncertainty; sign-off's hold, without that
margin, passes.

Register skew
~~~~~~~~~~~~~

The clock report splits the core_clk register latency by where the
registers hang. At the slow corner in D11:

==========================================  =========  ==================
group                                       registers  latency (ns)
==========================================  =========  ==================
ungated                                     1,126      2.220 to 2.782
behind u_ifft.u_sum_gate                    128        2.147 to 2.368
behind u_ifft.u_engine_gate                 381        2.550 to 2.856
behind u_ifft.u_skid_gate                   64         2.832 to 2.905
behind u_ifft.u_first_gate                  32         2.977 to 3.027
behind all 71 gates                         1,853      2.147 to 3.027
SRAM interface registers                    725        2.229 to 3.009
east end, within 450 um of the east edge    582        2.240 to 2.486
all                                         3,704      2.147 to 3.027
==========================================  =========  ==================

The skew is 0.881 ns at the slow corner and 0.374 ns at the fast corner,
against 0.570 and 0.249 ns in C. In both it lies between branches behind
clock gates: in C between the IFFT engine gate (earliest, 1.863 ns) and a
sample file entry's gate (latest, 2.433 ns), in D between the IFFT's sum
gate (earliest) and its first-bin gate (latest). The tree builder balances
the subtree behind each gate on its own and the gated subtrees against the
ungated tree only coarsely, so a gate whose registers stand close together
gets a shallow, early subtree. The east end, nearest ``clk``, is not where
the extremes lie.

The spread costs setup where data runs from a late branch into an early
one. D11's failing paths all start at ``u_frame_seq.frame_odd`` (ungated,
2.645 ns) and end at the IFFT load's partial sums behind the sum gate
(2.068 ns), so 0.58 ns of skew works against them.

A delay on the sum gate's own clock input would have moved all 128 of its
registers, but ``u_ifft.total_step`` behind it had only 0.022 ns of setup
slack into the IFFT write data. The gate's east branch holds every failing
partial sum and carry and the q-side totals, whose own launch had 0.513 ns
to spare, and not ``total_step``. D's routed ECO stage therefore puts a
sg13g2_dlygate4sd2_1 (0.345 ns at the slow corner) in front of that
branch, and eleven more delay cells in front of four other leaves of the
IFFT engine's tree, a leaf of the register tree, two leaves of the write
data gate's tree and the clock inputs of three clock gates of the sample
file and the remapper, each where the paths below it had setup to give at
the slow corner and hold to give at the fast one (``flow/eco_d.mk``, with
the figures of each choice; Back end 16 in ``runs/``). At the slow corner
in D13 the sum gate's registers are clocked at 2.294 to 2.557 ns and the
register latency spans 2.215 to 3.052 ns (skew 0.837 ns), and the worst
setup path is ``u_ifft.total_step[1]`` to ``wdata[41]`` at +0.041 ns.
D18, with the diodes of Diodes at the macros' edges, has seven more such
cells and a larger one on a write-data leaf (Back end 17).

Before and after
~~~~~~~~~~~~~~~~

===================================  ==================================  ==================================
figure                               C (G5)                              D (D11)
===================================  ==================================  ==================================
die area                             1,824,955 um2                       1,642,032 um2
starting utilization                 54.0%                               60.1%
final utilization                    59.2%                               66.8%
wire length (sign-off)               2,008.6 mm                          2,237.1 mm
buffers in the final netlist,        2,876 buf_1, 1,491 buf_2,           2,832 buf_1, 1,809 buf_2,
tree and spares included             1,522 buf_4, 692 buf_8, 18 buf_16   1,571 buf_4, 903 buf_8, 82 buf_16
delay cells                          215                                 517
global route overflow                0                                   0
worst setup path (sign-off)          +0.234 ns                           -0.237 ns, frame_odd to
                                                                         u_ifft.partial_q_sum[10]
worst hold path (sign-off)           +0.019 ns at 60 ps                  +0.031 ns at 60 ps
core_clk latency, slow               1.863 to 2.433 ns                   2.147 to 3.027 ns
core_clk skew, slow and fast         0.570 and 0.249 ns                  0.881 and 0.374 ns
insertion delay, latest slow/fast    2.089 and 0.942 ns                  2.620 and 1.185 ns
power, workload                      45.53 mW                            47.52 mW
tree, flip-flops, SRAMs, other       7.50, 14.04, 17.29, 6.71 mW         8.77, 14.07, 17.27, 7.41 mW
===================================  ==================================  ==================================

The shorter outline puts 10% less area around the same logic. The wire
grew by 11.4%, and the tree by 1.27 mW, since the register tree reaches
further from a clock pin at one end of the south gap. D11's setup miss
had the cause above.

D13 differs from D11 only in its routed ECO stage, with the twelve later
clock branches of Register skew. Its sign-off reads setup +0.041 ns
(``u_ifft.total_step[1]`` to ``wdata[41]``) and hold +0.026 ns at 60 ps,
2,237.2 mm of wire, 47.58 mW (tree 8.82, flip-flops 14.07, SRAMs 17.27,
other 7.42 mW); its final netlist has 2,835 buf_1, 1,811 buf_2, 1,571
buf_4, 903 buf_8 and 82 buf_16 and 528 delay cells; the register latency
spans 2.215 to 3.052 ns at the slow corner and 0.947 to 1.335 ns at the
fast one (skew 0.837 and 0.388 ns), and the latest insertion delay of its
views is 2.646 and 1.197 ns.

Diodes at the macros' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's antenna check and sign-off's see neither the metal nor the gates
inside an SRAM, whose own wire behind an input pin takes up to 41% of the
technology's ratio limit, and in the merged layout a driver or a diode
protects a gate only from the metal layer that joins them upward. On D13's
layout the kit's deck with that rule (``make antenna-strict``) found 10
markers over a ratio of 220 on gates inside the SRAMs, 237.8 at most.

D's global-route stage therefore takes the pin edge strips off (Keep-outs
and density) and puts an sg13g2_antennanp below or above each SRAM input,
outside the halo, and one on each gate that an SRAM output drives, after
the stage's repair and before its incremental route, and legalizes them
alone (``flow/macro_diodes.tcl``, ``MACRO_PIN_DIODES`` in
``flow/settings_d.mk``). In run D18 the 1,758 input diodes stand within
14.3 um of their pins and the 365 load diodes within 15.1 um; the routed
ECO stage added two at the clock inputs of u_pfb_bank0 and u_pfb_bank1 and
26 at the macro output buffers that it inserted, where its own edits left a pin without a diode
within 20 um. The strips now hold the diodes, a few other cells and fill,
with cells on 15.9 to 19.0% of their row area (D18); the floorplan check
holds a routed database of D to the 50% cap by that area. The stricter deck finds no marker on D18.

The diodes moved D's timing, and D18's routed ECO stage re-closed it on
sign-off's parasitics with 19 later clock branches in all, a smaller delay
cell on ``u_ifft.total_step[1]``'s output (``hold12014``) and a hold cell at
one scan input (``flow/eco_d.mk``; Back end 17 in ``runs/``). D18's
sign-off reads setup +0.021 ns (``u_ifft.stage[0]`` to ``diff_q[16]``) and
hold +0.010 ns at 60 ps, 616,827 um2 of cells, 2,237.4 mm of wire and
47.59 mW (tree 8.83, flip-flops 14.06, SRAMs 17.28, other 7.43 mW); the
latest insertion delay of its views is 2.892 and 1.301 ns.

Pictures of D are ``runs/placed_d.png``, ``runs/routed_d.png`` and
``runs/clock_d.png`` (``make plot-d``; the last two from D18).

Checks
------

The place target stops with an error when a constraint matches nothing, an
endpoint is unconstrained, a macro is unfixed, off the grid, outside the core
or overlapping another, or a supply pin is not on its net or a grid is
broken. The constraints, macros and supplies are checked before placement
and again with the placed design. ``scripts/check_floorplan.py`` reads the
placed database and holds it to this document: starting utilization,
outline, macro rows and orientations, channels, keep-outs, pin edges, chains
and routing layers. ``tests/cases/floorplan_bad`` is a case that it must
reject. For D it reads the routed database too (``make checks-d``); there,
with the pin edge strips taken off at global route, it holds each strip to
the 50% cap by the area of the cells that stand in it, and
``tests/cases/floorplan_d_bad_strips`` (D16's facts with u_pfb_coef's
strip at 60%) is a case that it must reject. D's other bad cases are
``floorplan_d_bad``, ``floorplan_d_bad_utilization`` and
``floorplan_d_bad_pins`` (``make floorcheck-d-selftest``).
