Back end 2: routing and the final database
==========================================

Global route of the tree database had no overflow with the place stage's
layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and the
tracks on the cell grid::

    Metal2          120655         69918           57.95%             0 /  0 /  0
    Metal3          212471        109696           51.63%             0 /  0 /  0
    Total           990670        273111           27.57%             0 /  0 /  0

Setup read 0.38 ns worse on global-route parasitics than at the tree, as
expected on this kit, and four slews at the symbol buffer address pins broke
the macro's 0.6 ns limit. Repair under incremental global route inserted 73
buffers and 10 hold buffers and resized 60 cells. Antenna repair on the
global route found 65 nets and added 46 diodes, and fill went in before
detailed routing.

The first detailed route stopped at once, because the router no longer
takes layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone, and the global route
is written as ``5_1_grt.odb`` so that the router can restart from it. The
second detailed route was clean after 5.5 minutes on 8 threads, but 7 nets
broke the antenna rules on the real wires, all on standard-cell inputs (for
example ``net5196``, cumulative ratio 359 against 200). The stage now takes
the fill out, adds diodes, fills again and routes the changed nets, up to
twice. The third run needed both rounds (12 and 9 diodes) and ended with no
marker and no antenna violation in 14 minutes.

==================================  ==================  ==================
figure                              global route        final, extracted
==================================  ==================  ==================
setup worst slack, slow             -0.187 ns           +1.279 ns
hold worst slack, fast              +0.050 ns           -0.022 ns
hold violations                     0                   4 (TNS -0.067 ns)
overflow / router markers           0                   0
antenna nets                        65 before repair    0
signal wire length                  2,633,565 um        2,018,907 um
vias (signal)                                           240,354
design area                         1,049,614 um2, 60%  1,049,979 um2, 60%
==================================  ==================  ==================

The final report also shows one fanout of 9 on ``load_slew6798``, a buffer
that slew repair added at global route, against the limit of 8. Neither it
nor the four hold misses at the fast corner were mended before the first
sign-off run, and the repair stage of Back end 3 took both up.

The GDS is streamed by KLayout from ``final.def`` with a technology file
written for the DEF's folder, and ``flow/gds_check.py`` compares it with the
DEF: 100,256 components and 270,467 vias in both. With half the via
instances removed from a copy of the GDS, the check fails as it must::

    gds check: 270467 via uses in the DEF, 135233 via instances in the GDS
    gds check: the GDS has 135234 fewer vias than the DEF
    gds check: FAIL

``routed.png`` shows the routed block (now run A13, drawn from its GDS by
``flow/plot_route.py``): Metal2 blue, Metal3 green, Metal4 yellow, Metal5
red and the TopMetal1 straps grey.
