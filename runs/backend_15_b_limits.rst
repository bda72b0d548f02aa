Back end 15: B's own limits and a rebuild of every stepping
===========================================================

Steppings B and B1 were signed off against A's limits file, which allows
1.2 ns of transition and 40 ps of hold uncertainty. Their 0.8 ns and 60 ps
stood only in ``eco/func_b.sdc`` and ``eco/shift_b.sdc``, and sign-off's
``sdc`` check holds an SDC to the limits file alone, so an SDC that fell
back to A's values still passed. Both configurations now include
``signoff/lacewing_mctx_b.limits.toml``, which is A's file with
``max_slew_ns = 0.8`` and ``uncertainty_ns = [0.06, 0.21]`` on every clock.
C and D already include limits files with these values.

The same commit rewrote the written reasons of the APB crossing in
``constraints/func.sdc``. The payload is loaded at the pclk edge that raises
the request, not one edge earlier, and the core copies it at the second
core edge after the first edge at which the request synchronizer can take
the request, so the 7.10 ns bound leaves one core period to spare. The
response side, and the reason why the reset removal is not timed, were
written in the same terms. The other reasons of both modes and the
crossing reasons of the sign-off configurations were read against
``mctx_apb``, ``mctx_regs``, ``mctx_sync`` and ``mctx_reset_sync`` and are
true as written. Only comments changed, but every stepping reads the file,
so every stage of every stepping ran again.

The guard
---------

Two probes ran ``signoff run --only sdc`` in a scratch clone with a bad
``eco/func_b.sdc``, against B's final database of run R6:

==========================================  ==================  ==========================================================
case                                        limits included     sdc check
==========================================  ==================  ==========================================================
B, hold uncertainty set back to 0.04 ns     A's (before)        PASS, 23 of 23 items
B, hold uncertainty set back to 0.04 ns     B's (now)           FAIL, ``uncertainty/func: apb_clk hold, core_clk hold: 0.04 ns (above 0 and at least 0.06)``
B1, ``set_max_transition 0.8`` deleted      B's (now)           FAIL, ``limits/func: set_max_transition: 1.2 (at most 0.8)``
==========================================  ==================  ==========================================================

Run R6
------

The machine had been replaced, so ``build/`` was empty. At commit cc13323
the five steppings were built from scratch in the working tree, two flows
of 8 threads at a time: A, then B and B1 on one side, and B1's synthesis,
then D, then C on the other. Each stepping was then signed off with
``--record`` (``-j 6``, each in its own ``--out``, with the commands of
``make signoff``), and its project checks and the views check ran.

The final DEFs of A, B, B1 and C equal the SHA-256 of release 1.2
(``release_1_2.sha256``). D's final DEF, whose SHA-256 had not been kept
before, is
``3843cc950dbedfe2c7c92605754bd4507528282f9b8afe662a2683b395e69552``.
The ``--record`` runs left ``signoff.csv`` unchanged.

=====  ==============  =============  ===========  ===========================  ============
level  final DEF       sign-off       setup WNS    hold WNS                     worst slew
=====  ==============  =============  ===========  ===========================  ============
A      release 1.2's   PASS           +0.148 ns    +0.056 ns at 40 ps           0.455 ns
B      release 1.2's   PASS           +0.137 ns    +0.036 ns at 60 ps           0.701 ns
B1     release 1.2's   PASS           +0.137 ns    +0.036 ns at 60 ps           0.775 ns
C      release 1.2's   PASS           +0.234 ns    +0.019 ns at 60 ps           0.441 ns
D      first recorded  OPEN           -0.237 ns    +0.031 ns at 60 ps           0.465 ns
=====  ==============  =============  ===========  ===========================  ============

``make checks``, ``checks-b`` and ``checks-b1`` passed. ``make checks-c``
and ``checks-d`` first ran ahead of the views, which they compare with, and
failed on the missing files; both ran again after ``make views-check``,
which passed. ``checks-c`` then passed. ``checks-d`` failed on the three
items that ``signoff/pending`` lists for D, with D11's figures: the clock
report's fast-corner windows of u_context, u_ifft_buf1 and u_symbol_buffer,
the spare reach (256.8 um) and the stricter antenna deck (237.8). D's
sign-off ended SIGNOFF OPEN, on setup alone (-0.237 ns on 19 endpoints),
with every figure equal to D11's.

``signoff run --release`` then passed on B and B1 in the working tree
(31 checks each, ``record`` within its bounds of ``signoff.csv``). It did
not run the kit's extra DRC rules, since the block has over 10,000 cells;
the sign-off runs above ran them and passed. ``.ci/run`` on a clean clone of
commit 117bf1b, with an empty HOME, passed in 25.8 min.

Not run: ``make signoff`` as one command from a clean checkout, and
``signoff run --release`` on A, C and D.
