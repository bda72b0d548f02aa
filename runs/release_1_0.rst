Release 1.0
===========

Release 1.0 holds stepping A (run A13) and stepping B (run E1). Each was
signed off in a whole run with ``--record``, which wrote the figures of
``runs/signoff.csv``, and then in a run with ``--release``, which applies
the release bars and compares the figures with that record::

    signoff run signoff/lacewing_mctx.toml --release -j 6
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b.toml --release -j 6
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b: 31 passed; not applicable: rebuilt, levels, faults

===================  ==================  ==================
figure               A13                 E1
===================  ==================  ==================
setup WNS            +0.148 ns           +0.137 ns
hold WNS             +0.056 ns (40 ps)   +0.036 ns (60 ps)
cell area            604,139 um2         605,808 um2
wire length          2.022 m             2.023 m
power, workload      56.55 mW            56.58 mW
===================  ==================  ==================

The project's checks passed on both final databases (Lacewing-MCTX test
checks, Results on the final database), and ``make views-check`` passed on
the views of both.

``make signoff`` was then run on the working tree of commit 209decd, in
which every stage was up to date, so it rebuilt nothing and ran both
sign-offs with ``--record``, every project check and the views check in
70 min on 8 threads. The record it wrote equals the one above, and it ended
with::

    SIGNOFF PASS lacewing_mctx-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: A project checks PASS
    make signoff: B project checks PASS
    make signoff: views of A and B PASS

``make signoff`` from clean checkouts then rebuilt both steppings from the
RTL: run C3 on commit 338cae9, as release 1.0 landed, and run C4 on commit
2942902, which changes only the SPEF check of the clock report and the clock-slew
check, the timing models and the stage hashes. Both ended with SIGNOFF PASS
for A and B, every project check passed and the views of both checked,
and both rebuilt A13 and E1 exactly (Back end 10).

``signoff run --release`` was run again on both steppings in the working
tree of commit dab0c31, whose final databases are those of C4, and passed::

    signoff run signoff/lacewing_mctx.toml --release -j 6
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b.toml --release -j 6
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b: 31 passed; not applicable: rebuilt, levels, faults
