Placements 6 to 8: setup margin for global routing
==================================================

Placement 6 met setup on the placement estimate with +0.006 ns, because
setup repair stops at zero slack. A global route of the same database, with
parasitics estimated from the routes, read::

    GRT worst setup slack -0.621 ns  TNS -24.309 ns  viol 132

The routed wires are longer than the placement estimate, mostly on the long
runs between the filter bank lanes and the output stage. Setup repair now
works to a margin (``SETUP_MARGIN``) over the placement estimate, and the
place stage reports the slack with global route parasitics as well.

================================  ===================  ===================  ===================
figure                            placement 6, 0 ns    placement 7, 0.3 ns  placement 8, 0.6 ns
================================  ===================  ===================  ===================
worst slack, placement estimate   +0.006 ns            +0.292 ns            +0.188 ns
worst slack, global route         -0.621 ns            -0.283 ns            -0.269 ns
TNS, global route                 -24.309 ns           -7.107 ns            -0.776 ns
failing endpoints, global route   132                  not counted          6
cell area                         984,340 um2          984,806 um2          986,025 um2
global route overflow             0                    0                    0
================================  ===================  ===================  ===================

A margin of 0.6 ns costs 0.2% of cell area and leaves six endpoints, all
within 0.27 ns, at global route. Repair could not reach the full margin on
one group of paths. They start at ``u_pfb.u_north.add_bank`` (and the south
lane's twin) and end at ``u_output.held_q`` and ``u_output.acc_q``, 34 to 44
cells later with buffers included. This path crosses from the lanes under
the east end of the north row to the output stage near the east edge, and it
is the one to pipeline if the clock tree stage cannot close it. The RTL was
not changed here.

Placement 8 is the reference database. The clock tree is not built yet, so
none of these figures includes clock skew or the early macro clocks.
