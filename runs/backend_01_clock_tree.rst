Back end 1: clock tree and early macro clocks
=============================================

The first tree was built in a scratch session on an earlier placed database
of the same RTL, with the macro clock pins already taken off ``clk``. The
tree builder put the 71 clock gates on a tree of their own, clustered in
fours over up to 1,569 um, and the APB root came out over the fanout limit::

    [INFO CTS-0011]  Clock net "clk" for macros has 71 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1785 sinks.
    clkbuf_0_pclk/X                           8     16     -8 (VIOLATED)

The register latencies still came out within 0.38 ns of each other (2.12 to
2.50 ns at the slow corner), because the builder balances the gated subtrees
against the free ones with delay buffers. The gated tree was therefore kept,
and the stage now splits every clock net over 8 loads under new buffers.

The first macro branches were a single buffer halfway between a tap and the
macro, with the tap chosen for the nearest estimated arrival. Two faults
showed in the leads::

    u_pfb.u_pfb_bank1 attempt 6 from clkbuf_3_7_0_clk_regs, lead 0.569 ns
    u_pfb.u_pfb_bank3 attempt 6 from clkbuf_3_5_1_clk_regs, lead 0.485 ns
    u_burst_in.u_symbol_buffer  ...  sg13g2_dlygate4sd1_1 ... slew slow 0.521

No tap within 500 um of the east banks arrived early enough, and a delay
cell that drove the whole branch left 0.52 ns of slew at A_CLK. Each branch
now has a head cell at its tap and a sg13g2_buf_8 beside the macro, the tap
is chosen to lead by about 1.1 ns with a sg13g2_buf_16 head, and slower head
cells then bring the lead into the window. Taps may lie up to 1,400 um away,
which lets the east banks hang from the root of the register tree.

The first table row is from the scratch run with a buffer halfway, and the
second from the next one, in which delay cells drove the branch.

====================================  ==================  ==================
figure (slow corner unless noted)     scratch branches    make cts
====================================  ==================  ==================
macro leads, least to most            0.49 to 1.03 ns     0.83 to 0.97 ns
macro leads at fast                   0.23 to 0.51 ns     0.33 to 0.53 ns
worst A_CLK slew                      0.52 ns             0.08 ns
====================================  ==================  ==================

``make cts`` on the reference placement then repaired setup with a margin
of 0.3 ns and hold at both corners with a margin of 50 ps. The run was made
twice, the second time with ``scan_en`` and ``test_mode`` free during hold
repair, and both inserted the same 145 hold buffers::

    [INFO RSZ-0046] Found 146 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 145 hold buffers.

========================  ==================  ==================
figure                    tree built          after repair
========================  ==================  ==================
setup worst slack, slow   -0.298 ns           +0.257 ns
hold worst slack, fast    -0.058 ns           +0.037 ns
hold worst slack, slow    +0.022 ns           +0.050 ns
setup violations          17                  0
hold violations           73                  0
design area               1,045,811 um2, 60%  1,048,508 um2, 60%
========================  ==================  ==================

The worst setup path after repair is a recovery check on the synchronized
core reset, from ``u_core_reset.stage2`` through a chain of fanout buffers to
``u_pfb.m_even``. These figures use placement parasitics. Shift-mode timing
was not reported by the flow.
