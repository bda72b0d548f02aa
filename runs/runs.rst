Runs
====

Each run below is ``make place`` on the full RTL of that time, at the slow
corner with 5% OCV and 0.21 ns of setup uncertainty, with ideal clocks and
placement parasitics. The RTL was still changing between runs 1 and 3.
Hold is the worst hold slack with ideal clocks. It is set by the write data of
u_context (A_DIN hold of about 1 ns), which the early macro clock of the tree
is meant to cover, and it is not repaired at placement. Nothing has been
routed, so there is no DRC count yet. Overflow is that of a global route of
the placed database, and design area counts cells and macros.

===  ===========================================  =================  ==========  ==========  =========  ===========  =====  ===================  ==================================
run  change                                       stage reached      setup WNS   setup TNS   hold       overflow     DRC    design area          record
===  ===========================================  =================  ==========  ==========  =========  ===========  =====  ===================  ==================================
1    first placement of the full RTL              place, failed      -2.288 ns   -342.2 ns   -0.672 ns  not run      --     987,281 um2, 56%     place_01_supply_and_modes.rst
2    supplies connected, repair in func mode      place              0.000 ns    0.000 ns    -0.655 ns  3,844        --     980,277 um2, 56%     place_02_stack_congestion.rst
3    symbol buffer 80 um up, pins off macros      place              0.000 ns    0.000 ns    -0.672 ns  0            --     not recorded         place_02_stack_congestion.rst
4    checks before placement                      floorplan checks   not run     not run     not run    not run      --     not run              place_03_flow_checks.rst
5    four planted faults                          stopped as meant   not run     not run     not run    not run      --     not run              place_03_flow_checks.rst
6    flow checks settled                          place              0.000 ns    0.000 ns    -0.672 ns  0            --     984,340 um2, 56%     place_04_setup_margin.rst
7    setup margin 0.3 ns                          place              0.000 ns    0.000 ns    -0.672 ns  0            --     984,806 um2, 56%     place_04_setup_margin.rst
8    setup margin 0.6 ns, reference placement     place              0.000 ns    0.000 ns    -0.672 ns  0            --     986,025 um2, 56%     place_04_setup_margin.rst
===  ===========================================  =================  ==========  ==========  =========  ===========  =====  ===================  ==================================

The worst setup slack of runs 2, 3 and 6 is +0.016, +0.006 and +0.006 ns,
and that of run 8 is +0.188 ns on the placement estimate. With global route
parasitics run 8 reads -0.269 ns and -0.776 ns of TNS, so the placed goal of
WNS >= -0.355 ns is met with both estimates. The worst paths of run 8 are in
``place_worst_paths.txt``. They run from the filter bank lanes
(``u_pfb.u_north.add_bank``) to the output stage through 34 to 44 cells.

Run 8 passes the place checks and ``scripts/check_floorplan.py`` with no
miss. ``signoff run signoff/lacewing_mctx.toml --early
build/flow/a/3_place.odb`` gives SIGNOFF PARTIAL, with lock, constrained
(19 items), sdc (23 items) and exceptions (3 items) passed in both modes.
Nothing after placement has been run: clock tree, hold repair, routing,
extraction, IR drop, DRC and LVS are still open, and so are the crossings,
equivalence and electrical checks of a whole sign-off run.

``placed.png`` shows run 8. Macros are grey, channels with soft blockages
pink, pin-edge strips capped at 50% yellow, scan flip-flops blue, other
logic green, buffers orange, clock gates magenta and pins red.
