Placement 2: congestion between u_context and u_symbol_buffer
=============================================================

Placement 2 met setup and passed the flow checks, but a global route of the
placed database overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          120693         67300           55.76%             1 /  7 / 1011
    Metal3          212458        112797           53.09%             8 /  0 / 1253
    Metal4          298529         48092           16.11%             0 /  8 / 1279
    Metal5          358982         51571           14.37%             5 /  1 / 301
    Total           990662        279760           28.24%            14 / 16 / 3844

All of the 2,008 congested edges lay in the south-west corner, between x = 0
and 600 um and y = 0 and 300 um, and most had no capacity at all::

    violation type: Horizontal congestion
        srcs: net:u_burst_in.u_symbol_buffer.dout\[26\]
        comment: capacity:0 usage:1 overflow:1

u_symbol_buffer stood 40 um above u_context, flush with the west core edge,
with the two pin edges facing each other. The 40 um between them had to
hold the interface registers and tie cells of both macros, about 10,200 um2
over 417 um, inside strips capped at 50%. The gap was closed at the west end,
and the burst pins on the west edge were placed beside the two macros, where
no layer below Metal5 reaches the core. Wires therefore crossed the macros on
layers that the macros block.

Three changes followed. The symbol buffer now stands 80 um above u_context
(``STACK_GAP``) and one channel east of the core edge. The west pins are
placed above the symbol buffer and the east pins between the two rows, so
that no pin faces a macro. ``repair_design`` now runs with ``scan_en`` and
``test_mode`` free, so that ``scan_en`` is buffered.

=================================  ==================  ==================
figure                             placement 2         placement 3
=================================  ==================  ==================
global route overflow (edges)      3,844               0
Metal2 / Metal3 usage              55.8% / 53.1%       56.9% / 49.6%
largest fanout of ``scan_en``      3,860               within 8
setup WNS, slow                    0.000 ns (+0.016)   0.000 ns (+0.006)
setup TNS, slow                    0.000 ns            0.000 ns
=================================  ==================  ==================

The global route is an estimate at placement, without a clock tree, and the
detailed route is not run here.
