Back end 10: release 1.0 from a clean checkout
==============================================

Two runs of ``make signoff NUM_CORES=8`` were made, each on a fresh clone
of the repository with an empty build folder of its own, so that every
result was built from committed files:

=====  =======  ====================================================  ============  ===========
run    commit   what the commit holds                                 start         end
=====  =======  ====================================================  ============  ===========
C3     338cae9  release 1.0 as landed: A13 and E1 scripts             19:42         21:36
C4     2942902  C3 and three changes outside the build of A and B:    20:37         22:35
                the SPEF check of the clock report and the
                clock-slew check, timing models without a driving
                cell, and safe stage hashes
=====  =======  ====================================================  ============  ===========

C3 and C4 overlapped for about an hour on the 15 cores of the machine (8
threads each). The stages of C4 ended at these times: synthesis 20:39,
A's GDS 21:09, B's GDS 21:18, sign-off of A 21:42, A's checks 21:54,
sign-off of B 22:20, B's checks 22:33, views 22:35.

Both runs ended with::

    SIGNOFF PASS lacewing_mctx-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    make signoff: A project checks PASS
    make signoff: B project checks PASS
    make signoff: views of A and B PASS

The lock check has nothing to compare in a clone that stands outside the
project's folder, and says so. In the working tree ``signoff lock`` gives
``LOCK PASS`` with no locked file missing or changed.

The same layouts
----------------

The final DEF of A and of B is byte for byte the same in C3, in C4 and in
the working tree that made runs A13 and E1, and so are the SPEF files but
for their date line. The GDS files differ only in their time stamps, and
the synthesized netlists only in the source paths of their attributes.
Both sign-offs wrote records equal to the rows of A13 and E1 already in
``signoff.csv``, so ``--record`` changed no line of it. A13 and E1 are
therefore the results of a clean checkout, and their figures stand:

===================================  =======================  =======================
figure (sign-off of C4)              A                        B
===================================  =======================  =======================
setup WNS, slow corner, both modes   +0.148 ns                +0.137 ns
hold WNS, worst of all corners       +0.056 ns (40 ps)        +0.036 ns (60 ps)
hold WNS, slow corner                +0.153 ns                +0.133 ns
DRC                                  0                        0
static IR drop, VDD                  0.45%                    0.45%
cell area                            604,139 um2              605,808 um2
wire length                          2.022 m                  2.023 m
power, workload                      56.55 mW                 56.58 mW
===================================  =======================  =======================

The project's checks
--------------------

On A and on B the clock report passed at both corners, and the clock-tree
slew check read 0.395 ns at the slow corner (``sram_clkdrv`` of
u_symbol_buffer) and 0.184 ns at the fast one, with no pin of 6,812 over
0.8 ns. Both read the SPEF that the final stage wrote, and in C4 both first
checked that it matches the database::

    spef_match: build/flow/a/final.spef matches the database: yes (182 unrouted drivers without parasitics)

The routed self-test of C4 rejected every bad input, the two new SPEF cases
included::

    selftest: rejected as expected (clock_slew: FAIL at slow/func, .* does not match the database: [1-9][0-9]* SPEF lines)
    selftest: PASS, clock_slew rejected its three bad inputs
    selftest: rejected as expected (clock_report: FAIL, .* does not match the database: 1 routed nets without parasitics)
    selftest: rejected as expected (clock_report: FAIL, .* does not match the database: [1-9][0-9]* SPEF lines)
    selftest: PASS, clock_report rejected its four routed bad inputs

``checks-b`` passed scan shift, four-state, SRAM inputs, utilization,
hold-buffer share, clock report, clock slew, ECO changes and the stricter
antenna deck on B. The views of both steppings were built and checked, C4's
timing models without a driving cell on any input.

What was not run
----------------

``signoff run --release`` was not run inside the clones of C3 and C4. It
was run again in the working tree, whose final databases are the same, and
passed on both steppings (Release 1.0).
