Back end 12: release 1.1 from a clean checkout
==============================================

Run C5 is ``make signoff NUM_CORES=10`` on a fresh clone of commit 3adc07b
with an empty build folder of its own, so that every result of A, B and B1
was built from committed files at the pinned 8 threads of the flow and the
ECOs, and sign-off ran at 10. It started at 04:31. Its stages ended at these
times: A's GDS 05:03, B's GDS 05:13, B1's GDS 05:18, sign-off of A 05:40,
A's checks 05:52, sign-off of B 06:14, B's checks 06:24, sign-off of B1
06:45, B1's checks 06:55 and the views 06:57, 146 min in all.

It ended with::

    SIGNOFF PASS lacewing_mctx-a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS lacewing_mctx-b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    make signoff: A project checks PASS
    make signoff: B project checks PASS
    make signoff: B1 project checks PASS
    make signoff: views of A, B and B1 PASS

The lock check has nothing to compare in a clone that stands outside the
project's folder, and says so. In the working tree every sign-off run of
release 1.1 passed it.

The same layouts
----------------

The final DEF of A, B and B1 is byte for byte the same in C5 and in the
working tree that made runs F1, E2 and E3, and so are B1's chain list and
the change report of ``eco/b1_wires.py`` (49 nets rerouted, +3,212.9 um of
wire). B1's synthesized netlist differs only in the source paths of its
attributes. The three sign-offs wrote records equal to the rows of A13, E2
and E3 in ``signoff.csv``, so ``--record`` changed no line of it. The B1
change therefore repeats exactly from a clean checkout at its pinned thread
count, and the figures of the README stand.
