Release 1.2
===========

Release 1.2 holds stepping A (run A13), stepping B (run E2) and stepping B1
(run E3) as in release 1.1, and adds stepping C (run G5, Back end 13). Its
record is run C8: one ``make signoff NUM_CORES=10`` on a fresh clone of
commit f077f7a with an empty build folder of its own, followed by
``signoff run --release`` on each of the four steppings in the same clone.

make signoff from a clean checkout (run C8)
-------------------------------------------

Every result of A, B, B1 and C was built in C8 from committed files, the
flows and ECOs at their pinned 8 threads, and sign-off ran at 10. The run
started at 16:41 and ended at 19:45, 183 min in all. Its stages ended at
these times: A's GDS 17:09, B's GDS 17:18, B1's GDS 17:22, C's GDS 17:49,
sign-off of A 18:08, A's checks 18:17, sign-off of B 18:36, B's checks
18:45, sign-off of B1 19:04, B1's checks 19:13, sign-off of C 19:33, the
views of all four 19:36 and C's checks 19:45.

It ended with::

    SIGNOFF PASS lacewing_mctx-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-c: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: A project checks PASS
    make signoff: B project checks PASS
    make signoff: B1 project checks PASS
    make signoff: C project checks PASS
    make signoff: views of A, B, B1 and C PASS

C's checks ended with::

    checks-c: PASS, scan-shift fourstate sram-inputs util hold-share clock-report clock-slew spare-distance antenna-strict pin-compare insertion-compare pin-file-check pin-compare-selftest insertion-compare-selftest power-split-selftest

The four sign-offs ran with ``--record`` and wrote their figures into the
clone's ``runs/signoff.csv``. ``git status`` in the clone afterwards showed
no change to it: every figure of A, B, B1 and C equals the row of A13, E2,
E3 and G5 that the file holds.

The lock check has nothing to compare in a clone that stands outside the
project's folder, and says so. In the working tree of commit f077f7a,
``signoff run <configuration> --only lock`` passed for all four
configurations (3, 2, 2 and 3 items).

Release runs
------------

``signoff run --release`` then applied the release bars to each stepping and
compared its figures with the record, in the C8 clone, with one output folder
each. The runs of B, B1 and C started as soon as the stepping's checks, or
C's sign-off, had ended, beside the rest of ``make signoff``::

    signoff run signoff/lacewing_mctx.toml --release -j 3 --out build/signoff/rel_a
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b.toml --release -j 3 --out build/signoff/rel_b
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b: 30 passed; not applicable: lock, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_b1.toml --release -j 3 --out build/signoff/rel_b1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-b1: 30 passed; not applicable: lock, rebuilt, levels, faults

    signoff run signoff/lacewing_mctx_c.toml --release -j 3 --out build/signoff/rel_c
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lacewing_mctx-c: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Each took 10 to 12 min beside ``make signoff``.

Figures
-------

Sign-off's figures in C8, equal to those recorded for the runs named:

===================  ==================  ==================  ==================  ==================
figure               A (A13)             B (E2)              B1 (E3)             C (G5)
===================  ==================  ==================  ==================  ==================
setup WNS            +0.148 ns           +0.137 ns           +0.137 ns           +0.234 ns
hold WNS             +0.056 ns (40 ps)   +0.036 ns (60 ps)   +0.036 ns (60 ps)   +0.019 ns (60 ps)
cell area            604,139 um2         616,992 um2         616,992 um2         588,499 um2
wire length          2.022 m             2.028 m             2.031 m             2.009 m
power, workload      56.55 mW            56.59 mW            56.61 mW            45.53 mW
===================  ==================  ==================  ==================  ==================

The same layouts
----------------

The machine that holds the working tree was replaced before C8, so C8's
final DEFs could not be set beside those of the working tree's runs. What
stands is the sign-off record above, equal in all 19 figures of each
stepping, and, for A, B and B1, a start of the same run on the earlier
machine, stopped with that machine after B1's GDS, whose final DEF and
routed netlist of A, B and B1 were byte for byte those of the working tree
(the synthesized netlists differed only in the source paths of their
attributes). For a later rebuild to compare with, the SHA-256 of C8's final
DEFs are::

    f8ccf60cf0fffb2be3323c0a92f26b7213b88fa9feafed37169b20063b64e410  a/final.def
    d8fb22d24ef041e730fe44574700b77215757db2fddbdf64452c4a264c084b4b  b/final.def
    f031735f2df1c1ea18983da766b9a170f06407822b354092b655067ddb264274  b1/final.def
    2a78fe3acbf5006979df39dea6a6285e8fd45a875594fc259b3a541d6eeacde6  c/final.def
