Back end 4: buffers at the long macro outputs
=============================================

The third whole run (B8) left two outputs of ``u_ifft_buf1`` over the
macro's 64 fF, after the routed repair had routed their nets again::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_ifft.u_ifft_buf1.u_macro/A_DOUT[51] 84.05 fF (at most 64), u_ifft.u_ifft_buf1.u_macro/A_DOUT[3] 75.6 fF (at most 64)

The cause is the width of the 64x64 macros. Their 64 read-data pins are
spread over 784 um, while the capture registers sit together near the middle
of the macro, so the outer pins run up to 300 um to their loads. Measured on
the routed database (B4), 105 macro outputs have their load more than 120 um
away, 26 more than 250 um, and the three that broke the limit in B5 and B8
lie 284 to 286 um away.

The repair stage (``flow/eco.tcl``) now buffers every macro output whose
load lies more than 250 um away, with an sg13g2_buf_2 placed 8 um from the
pin on the logic side, in place of the single named pin of B6. It added 26
such buffers (8 on ``u_ifft_buf0``, 11 on ``u_ifft_buf1``, 6 on
``u_pfb_bank0`` and 1 on ``u_context``), next to the 123 port buffers, and routed 546 nets again::

    eco: 26 macro outputs buffered
    eco: 164 cells added, 546 nets to route again
    eco: 0 nets break the antenna rules
    final: 0 detailed route markers
    gds check: PASS

A quick ``signoff run --only electrical,slack`` on B9 found no slew,
capacitance or fanout miss, and setup +0.041 ns and hold +0.057 ns. Its only
failures were the six pending rows of B8, which no longer cover a miss, so
the rows were removed and the whole run (B10) started on B9.

===============================  =============  =============
figure (sign-off)                B8             B9 and B10
===============================  =============  =============
capacitance misses               2 pins         0
electrical items passed          13 of 19       19 of 19
worst setup slack, func slow     +0.042 ns      +0.041 ns
worst hold slack                 +0.057 ns      +0.057 ns
===============================  =============  =============

The whole run B10 (``signoff run signoff/lacewing_mctx.toml --record --out
build/signoff/b10``) ended in SIGNOFF PASS, with 29 checks passed, DRC and
LVS clean and ``runs/signoff.csv`` recorded::

    PASS  electrical   19 of 19 items passed, 48 s
    PASS  slack        42 of 42 items passed, 49 s
    SIGNOFF PASS lacewing_mctx-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own clock report on the same database still misses: the SRAM
leads range from 0.77 to 1.31 ns at the slow corner over each macro's
interface registers, against 0.8 to 1.0 ns, although setup and hold pass at
both corners. It stays in ``signoff/pending``.

Not run: the stricter antenna deck of the closing notes. The 250 um bound is
a distance on the placement, not the routed load, so an output just under it
could still exceed 64 fF after a later reroute; the whole run reads every
pin's load.
