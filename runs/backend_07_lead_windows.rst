Back end 7: SRAM clock lead at its cause, and slew from the extraction
======================================================================

Run B11 passed sign-off, but the clock report found four macros with
interface registers outside the lead window of 0.8 to 1.0 ns::

    clock_report: u_modulator.u_context.u_macro clock at 1.222 ns, lead 1.012 to 1.267 ns, mean 1.154, over 121 interface registers, 121 outside
    clock_report: u_pfb.u_pfb_bank0.u_macro clock at 1.337 ns, lead 0.735 to 0.875 ns, mean 0.860, over 111 interface registers, 2 outside

Two causes were seen. The interface registers of ``u_context`` and
``u_symbol_buffer`` arrive 0.26 ns apart on the extracted tree, more than
the window is wide, so no branch delay can centre them. The trim of
``u_ifft_buf1`` and ``u_pfb_bank0`` put in a new head cell, and the router
then laid the branch again, so the leads came out up to 0.13 ns below the
plan. Three attempts followed.

Attempt 1: interface leaf clusters at the tree stage
----------------------------------------------------

The interface registers of each macro (73 to 122 of them, ungated, on
``clk``) were taken off the clock before the tree was built and given a tree
of their own, clustered by bisection into leaves of at most 8 registers
(sg13g2_buf_4 leaves, sg13g2_buf_8 above), hung on a tap of the main tree
that matched its mean latency of 2.271 ns. The SRAM branches then aimed at
these registers. The attempt was judged at the tree stage with the clock
report on placement parasitics, against the tree stage of run B11:

=================  ==================  ==================
macro              B11 tree stage      attempt 1
=================  ==================  ==================
u_symbol_buffer    0.928 to 1.010 ns   0.792 to 1.041 ns
u_ifft_buf0        0.897 to 0.999 ns   0.740 to 1.030 ns
u_ifft_buf1        0.841 to 1.113 ns   0.960 to 1.090 ns
u_context          0.920 to 0.995 ns   1.041 to 1.108 ns
u_pfb_bank0        0.797 to 0.941 ns   0.959 to 1.016 ns
u_pfb_bank1        0.806 to 0.950 ns   0.994 to 1.052 ns
u_pfb_bank2        0.878 to 0.953 ns   0.893 to 0.958 ns
u_pfb_bank3        0.869 to 0.943 ns   1.001 to 1.067 ns
u_pfb_coef         0.844 to 0.929 ns   0.833 to 1.235 ns
=================  ==================  ==================

The spread did not narrow for any macro and widened for five, and the core
insertion delay rose from 2.232 to 2.624 ns to 2.089 to 2.655 ns. On the
placement estimate the interface registers of ``u_context`` already lie
within 0.08 ns of each other, so the 0.26 ns that the report reads on the
routed block comes from the routing and extraction of the leaves, which a
separate cluster does not change. The interface registers are also spread
over hundreds of micrometres (those of ``u_context`` over x = 10 to 603 um)
and some sit behind clock gates, so one tap per macro could not reach them
all with short leaves. The change was dropped and was not routed.

Attempt 2: trim with the chain only (run A12)
---------------------------------------------

The plan now keeps every head cell and trims with a chain of up to two cells
after the branch driver, so that the branch keeps its wires. In the same run
the routed repair read slews from the extraction: it ran repair_design with
the 33% margin and then buffered the 8 nets that repair_design left over
0.8 ns. The leads landed where the plan put them (``u_ifft_buf0`` planned
0.884 to 1.025 ns, built 0.884 to 1.026 ns), but a chain can only make A_CLK
later, and six macros still had registers outside 0.8 to 1.0 ns::

    clock_report: u_ifft.u_ifft_buf1.u_macro clock at 1.349 ns, lead 0.773 to 0.967 ns, mean 0.859, over 137 interface registers, 42 outside
    clock_report: u_modulator.u_context.u_macro clock at 1.220 ns, lead 1.025 to 1.271 ns, mean 1.162, over 121 interface registers, 121 outside
    clock_report: FAIL, 6 SRAMs with a lead outside 0.8 to 1.0 ns at the slow corner

Sign-off of A12 failed on setup, although the flow's own extraction read
+0.106 ns::

    fail setup/func/slow_1p08V_125C: -0.16515 ns (at least 0), u_remap.load_match[13]$_DFF_PN0_/Q to u_ifft.partial_i_sum[3]$_DFF_P_/D; 2 of 8183 endpoints miss, by 0.1959 ns in all

The path runs through ``fanout8964``, a sg13g2_buf_1 that repair_design had
put on 131 fF (0.67 ns). repair_design times the nets that it creates with
no wire at all once the extraction is loaded (EST-0027), so it chose a
buffer far too weak for the routed wire. Sign-off also reads the extraction
with 12% more capacitance at the slow corner than the flow. The routed
repair therefore no longer calls repair_design: every net over 0.8 ns on the
extraction gets a stronger driver of the same function where one exists,
and otherwise a sg13g2_buf_4 or sg13g2_buf_8 beside its driver. Everything
else in A12 passed sign-off, DRC and LVS included.

Run A13 is A12 with that change. Its routed repair resized 5 drivers and put
14 buffers beside drivers, and sign-off passed::

    PASS  slack        42 of 42 items passed, 96 s
    SIGNOFF PASS lacewing_mctx-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  ==================  ==================  ==================
figure                      B11                 A12                 A13
==========================  ==================  ==================  ==================
setup WNS, sign-off         +0.074 ns           -0.165 ns           +0.148 ns
hold WNS, sign-off          +0.055 ns           +0.056 ns           +0.056 ns
pins over 0.8 ns, flow      69 on 18 nets       0                   0
sign-off verdict            PASS                FAIL (slack)        PASS
==========================  ==================  ==================  ==================

The pins over 0.8 ns are counted on the flow's own extraction at the slow
corner; sign-off reads the same wires with 12% more capacitance.

Attempt 3: lead windows from the path slacks (run A13)
------------------------------------------------------

The window of 0.8 to 1.0 ns was the plan's estimate. The clock report first
derived each macro's window from the data delays and library times of every
path between the macro and its interface registers. A review of that check
built two databases from A13 on which it passed while the timer failed: a
delay cell after the clock driver of ``u_ifft_buf0`` (hold -0.094 ns at
60 ps on ``u_ifft.wdata[43]`` to A_DIN[43]) and three delay cells in front of
A_DIN[2] of ``u_pfb_bank0`` (setup -0.023 ns from ``u_pfb.u_north.add_bank``).
A sum of delays misses the 5% clock derate between the early and late
arrivals. Each bound is now the lead at which the timer's own slack of the
path reaches its margin, read with the B stepping's hold uncertainty of
60 ps and the flow's hold margin of 50 ps (Lacewing-MCTX floorplan, Macro
clocks). Both databases are now bad inputs of ``make clock-slew-selftest``
and fail::

    clock_report: u_ifft.u_ifft_buf0.u_macro FAIL, 137 registers below the window and 0 above it
    clock_report: u_pfb.u_pfb_bank0.u_macro FAIL, 0 registers below the window and 109 above it

On the final database of A13 every macro passes at both corners::

    clock_report: u_burst_in.u_symbol_buffer.u_macro low end 0.770 ns, hold of u_burst_in.u_symbol_buffer.addr_q[1]$_DFF_P_/CLK to u_burst_in.u_symbol_buffer.u_macro/A_ADDR[1]
    clock_report: u_pfb.u_pfb_bank2.u_macro window 0.639 to 1.325 ns over 3350 register paths, no paths between macros
    clock_report: PASS at the slow corner
    clock_report: PASS at the fast corner

=================  ==================  ==================  ==================  ==================
macro              lead A13, slow      window, slow        lead A13, fast      window, fast
=================  ==================  ==================  ==================  ==================
u_symbol_buffer    0.792 to 1.056 ns   0.770 to 4.803 ns   0.395 to 0.599 ns   0.388 to 1.691 ns
u_ifft_buf0        0.882 to 1.024 ns   0.733 to 4.900 ns   0.427 to 0.508 ns   0.342 to 1.732 ns
u_ifft_buf1        0.772 to 0.967 ns   0.684 to 4.883 ns   0.387 to 0.491 ns   0.325 to 1.725 ns
u_context          1.025 to 1.279 ns   0.999 to 4.830 ns   0.495 to 0.691 ns   0.468 to 1.701 ns
u_pfb_bank0        0.869 to 1.009 ns   0.643 to 1.538 ns   0.434 to 0.502 ns   0.328 to 1.724 ns
u_pfb_bank1        0.850 to 0.990 ns   0.659 to 1.597 ns   0.416 to 0.485 ns   0.335 to 1.717 ns
u_pfb_bank2        0.868 to 0.926 ns   0.639 to 1.325 ns   0.439 to 0.484 ns   0.328 to 1.720 ns
u_pfb_bank3        0.929 to 0.986 ns   0.703 to 1.649 ns   0.451 to 0.496 ns   0.351 to 1.716 ns
u_pfb_coef         0.798 to 0.881 ns   0.579 to 4.871 ns   0.396 to 0.448 ns   0.291 to 1.726 ns
=================  ==================  ==================  ==================  ==================

The least room is at the low end of ``u_symbol_buffer``, 22 ps at the slow
corner and 7 ps at the fast corner, and of ``u_context``, 26 ps and 27 ps.
The review's other findings (parasitics that don't belong to the database
are accepted, exceptions were ignored before the slack-based bounds, the
trim's hold guard of 50 ps at 40 ps uncertainty, and stale parasitics after
the slew mend) are listed in Lacewing-MCTX design review.

Clock-tree slew
---------------

``make clock-slew`` on the final database of A13 found no tree pin over
0.8 ns in either mode::

    clock_slew: PASS at slow/func, worst 0.395 ns at sram_clkdrv_u_burst_in_u_symbol_buffer/A, 0 of 6812 pins over the limit of 0.800 ns
    clock_slew: PASS at fast/func, worst 0.184 ns at clkbuf_0_clk/A, 0 of 6812 pins over the limit of 0.800 ns

No clock net needed mending for the B stepping.
