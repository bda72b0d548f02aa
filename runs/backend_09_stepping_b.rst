Back end 9: stepping B by ECO on run A13
========================================

Run E1 is ``make b`` on the final database of run A13, at 8 threads. It
reads A's database and A's extraction for each corner, mends every net over
0.6 ns (0.8 ns less the 25% margin of ``ECO_SLEW_MARGIN``) on the
extraction, runs repair_design, takes back every resize that would not fit
where the cell stands, repairs hold at 60 ps at both corners with the scan
controls free, routes the changed nets incrementally, repairs antennas and
fills. Every cell of A stays locked throughout.

Before the ECO, sign-off of A13 under B's constraints (``signoff run
signoff/lacewing_mctx_b.toml --only electrical,slack -D b_out=build/flow/a``)
found 64 pins over 0.8 ns at the slow corner::

    fail slew/func/slow_1p08V_125C: 64 pins over; worst _46409_/B 0.8807 ns (at most 0.8), _46654_/E1 0.8789 ns (at most 0.8)

The flow's own extraction reads no pin of A13 over 0.8 ns, because
sign-off takes the capacitance of the kit's extraction rules 12% higher at
the slow corner. The ECO's margin of 25% covers that. Hold at 60 ps was
already positive at both corners (+0.036 ns at fast), so the hold repair
found nothing to mend and no hold buffer was added. The ECO's report::

    cells of A without fill 38991, so at most 1169 may be added or resized
    added 95, resized 15, together 110
    hold buffers 0
    moved 0 existing cells, largest move 0.00 um
    eco: 97 nets mended over 0.600 ns at the slow corner
    eco: 17 resizes taken back, since the larger cell does not fit in place
    eco: round 1, 8 nets break the antenna rules
    eco: round 2, 0 nets break the antenna rules

Sign-off of B, with ``--record``::

    PASS  equiv        6 of 6 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  frozen       6 of 6 items passed, 190 s
    SIGNOFF PASS lacewing_mctx-b: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence lines of that run::

    equiv | outputs | 68 of 68 outputs proved equal to the synthesised netlist
    equiv | registers | 3788 of 3788 registers' next states proved equal to the synthesised netlist
    equiv | clocks | 3788 of 3788 registers' clocks and edges proved equal to the synthesised netlist
    equiv | resets | 3788 of 3788 registers' resets and sets proved equal to the synthesised netlist
    equiv | macros | 1758 of 1758 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0

===================================  ==========================  ==========================
figure                               A13 under B's constraints   E1
===================================  ==========================  ==========================
pins over 0.8 ns, slow (sign-off)    64, worst 0.881 ns          0, worst 0.729 ns
pins over 0.8 ns, fast (sign-off)    0                           0
hold WNS at 60 ps, slow              +0.133 ns                   +0.133 ns
hold WNS at 60 ps, fast              +0.036 ns                   +0.036 ns
setup WNS, slow, both modes          +0.148 ns                   +0.137 ns
setup TNS                            0                           0
instances added and resized          none                        134 of 38,991 (0.34%)
largest move of a cell of A          none                        0 um
hold-buffer share                    0.42%                       0.42%
routing DRC markers                  0                           0
antenna nets after repair            0                           0
sign-off verdict                     FAIL (electrical)           PASS
===================================  ==========================  ==========================

The count of 134 is that of ``make eco-changes`` on the two DEFs: the 110
cells of the ECO's report and 24 antenna diodes. The hold-buffer share is
that of the 155 delay cells that A already carries. No new cell lies within
20 um of a macro pin edge. ``make checks-b`` passed every check on E1:
scan shift, four-state, SRAM inputs, utilization (60.2%), hold-buffer share,
the clock report at both corners (least room 18 ps at the low end of
``u_symbol_buffer`` at the slow corner), the clock-tree slew (worst
0.395 ns), the ECO changes and the stricter antenna deck.

One net shows the cost of mending by buffers on a frozen placement. The
read data of ``u_pfb_coef`` (``coef_apb_rdata[0]``) runs about 1,000 um to
two loads, and its driver, a flip-flop, may not be resized. Its new buffer
drives the whole route, and the antenna repair added nine diodes to it, so
the flow's own report counts a fanout of 12 on ``slew_buf9168``. Sign-off
leaves the diodes out and reads a fanout of 3 there.
