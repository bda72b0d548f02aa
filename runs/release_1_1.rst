Release 1.1
===========

Release 1.1 holds stepping A as in release 1.0 (run A13, rebuilt byte for
byte from the fixed outline as run F1), stepping B with spare cells (run E2)
and stepping B1 (run E3). B and B1 were signed off in whole runs with
``--record``, which wrote their figures into ``runs/signoff.csv``, and the
project's checks and the views check passed on all three (Back end 11).
``signoff run --release`` then applied the release bars to each and compared
the figures with that record, in the working tree of commit 1c4d2c2::

    signoff run signoff/lacewing_mctx.toml --release -j 3
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b.toml --release -j 3
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b1.toml --release -j 3
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b1: 31 passed; not applicable: rebuilt, levels, faults

===================  ==================  ==================  ==================
figure               A13                 E2                  E3
===================  ==================  ==================  ==================
setup WNS            +0.148 ns           +0.137 ns           +0.137 ns
hold WNS             +0.056 ns (40 ps)   +0.036 ns (60 ps)   +0.036 ns (60 ps)
cell area            604,139 um2         616,992 um2         616,992 um2
wire length          2.022 m             2.028 m             2.031 m
power, workload      56.55 mW            56.59 mW            56.61 mW
===================  ==================  ==================  ==================

``make views-check`` wrote and checked the views of all three steppings in
the same working tree, with no miss in any of them.

``make signoff`` from a clean checkout of commit 3adc07b (run C5) then
rebuilt all three steppings, ended with SIGNOFF PASS for each, every project
check and the views check passed, and its records equal those above (Back
end 12).
