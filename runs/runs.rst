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

Back end
--------

Each run below starts from the placed database of run 8 and is a ``make``
target of ``flow/backend.mk``. Setup and hold are the flow's own figures at
the slow and fast corner (placement parasitics for the tree, global route
parasitics for ``grt`` and extraction for ``final``). Overflow is that of the
global route, and DRC counts the detailed router's markers.

===  ===========================================  =================  ==========  ==========  =========  ========  =====  ===================  ==========================
run  change                                       stage reached      setup WNS   setup TNS   hold       overflow  DRC    cell area            record
===  ===========================================  =================  ==========  ==========  =========  ========  =====  ===================  ==========================
B1   tree, early macro branches, repair           cts                0.000 ns    0.000 ns    +0.037 ns  not run   none   1,048,508 um2, 60%   backend_01_clock_tree.rst
B2   hold repair with scan controls free          cts                0.000 ns    0.000 ns    +0.037 ns  not run   none   1,048,508 um2, 60%   backend_01_clock_tree.rst
B3   global route and detailed route              route, failed      -0.187 ns   -0.585 ns   +0.050 ns  0         none   1,049,614 um2, 60%   backend_02_route.rst
B4   router layers by set_routing_layers          route              0.000 ns    0.000 ns    -0.022 ns  0         0      1,049,979 um2, 60%   backend_02_route.rst
B5   first full sign-off of B4                    sign-off, FAIL     0.000 ns    0.000 ns    +0.031 ns  0         0      601,580 um2          backend_03_signoff.rst
B6   port buffers and three electrical fixes      final              0.000 ns    0.000 ns    +0.021 ns  0         0      1,052,024 um2, 60%   backend_03_signoff.rst
B7   second full sign-off, of B6 without ports    stopped at DRC     not read    not read    not read   0         0      not read             backend_03_signoff.rst
B8   third full sign-off, of B6                   sign-off, FAIL     0.000 ns    0.000 ns    +0.057 ns  0         0      603,630 um2          backend_03_signoff.rst
B9   long macro outputs buffered at the pin       final              0.000 ns    0.000 ns    +0.057 ns  0         0      not read             backend_04_macro_outputs.rst
B10  fourth full sign-off, of B9                  sign-off, PASS     +0.041 ns   0.000 ns    +0.057 ns  0         0      603,870 um2          backend_04_macro_outputs.rst
C1   make signoff, clean checkout of 9bb1ae8      sign-off, PASS     +0.041 ns   0.000 ns    +0.057 ns  0         0      603,870 um2          backend_05_clean_checkout.rst
B11  SRAM clock trim in the routed repair         sign-off, PASS     +0.074 ns   0.000 ns    +0.055 ns  0         0      603,960 um2          backend_06_lead_trim.rst
C2   make signoff, clean checkout of 0a0011a      sign-off, PASS     +0.074 ns   0.000 ns    +0.055 ns  0         0      603,965 um2          backend_06_lead_trim.rst
A12  chain-only trim, slew repair on extraction   sign-off, FAIL     -0.165 ns   -0.196 ns   +0.056 ns  0            0      604,090 um2          backend_07_lead_windows.rst
A13  slew mended without repair_design            sign-off, PASS     +0.148 ns   0.000 ns    +0.056 ns  0            0      604,139 um2          backend_07_lead_windows.rst
E1   stepping B by ECO on A13                     sign-off, PASS     +0.137 ns   0.000 ns    +0.036 ns  0         0      605,810 um2          backend_09_stepping_b.rst
C3   make signoff, clean checkout of 338cae9      sign-off, PASS     +0.148 ns   0.000 ns    +0.056 ns  0         0      604,139 um2          backend_10_clean_checkout.rst
C4   make signoff, clean checkout of 2942902      sign-off, PASS     +0.148 ns   0.000 ns    +0.056 ns  0         0      604,139 um2          backend_10_clean_checkout.rst
F1   A from the fixed outline                     final              not read    not read    not read   0         0      same as A13          (Lacewing-MCTX floorplan)
E2   stepping B with 55 spare clusters            sign-off, PASS     +0.137 ns   0.000 ns    +0.036 ns  0         0      616,992 um2          backend_11_spares_and_b1.rst
D1   B1 patch on a trial B, first version         sign-off, FAIL     -1.169 ns   not read    not read   0         0      not read             backend_11_spares_and_b1.rst
D2   write kept on the holding flag               sign-off, FAIL     +0.137 ns   0.000 ns    +0.027 ns  0         0      not read             backend_11_spares_and_b1.rst
D3   B1 on the spare grid, least-detour chain     sign-off, PASS     +0.137 ns   0.000 ns    +0.021 ns  0         0      616,803 um2          backend_11_spares_and_b1.rst
D4   scan link through a spare delay cell         final              +0.324 ns   0.000 ns    +0.034 ns  0         0      not read             backend_11_spares_and_b1.rst
E3   stepping B1 by metal-only change on E2       sign-off, PASS     +0.137 ns   0.000 ns    +0.036 ns  0         0      616,992 um2          backend_11_spares_and_b1.rst
C5   make signoff, clean checkout of 3adc07b      sign-off, PASS     +0.148 ns   0.000 ns    +0.056 ns  0         0      604,139 um2          backend_12_clean_checkout.rst
===  ===========================================  =================  ==========  ==========  =========  ========  =====  ===================  ==========================

The B4 antenna nets are mended inside the route stage, which B3 did not yet
have. B5 and B8 give sign-off's own figures, and their cell area leaves out
fill and macros. B5 reads hold at +0.031 ns where the flow reads -0.022 ns
(four endpoints at the fast corner). B6 is the repair stage as it stands,
with port buffers and antenna rounds, and B7 ran the database before the
port buffers were added. The worst setup slack that sign-off read is
+0.049 ns in B5 and +0.042 ns in B8, on A_DIN of u_pfb_bank2. C1 rebuilt B10
from a clean checkout with ``make signoff`` and gave the same figures. B11
is C1 with the SRAM clock trim added to the routed repair, and its figures
are sign-off's own. C2 rebuilt B11 from a clean checkout with ``make
signoff`` and recorded its figures in ``runs/signoff.csv``.

A12 and A13 change only the routed repair of B11, so they were rebuilt from
the routed database of B11 and not from a clean checkout. Their figures and
those of E1 are sign-off's own, and A13 and E1 were recorded in
``runs/signoff.csv`` by runs of their own with ``--record``. E1 reads hold at
the B stepping's 60 ps uncertainty, all others at 40 ps.

C3 and C4 ran ``make signoff`` from clean checkouts of the release commit
and of the commit after it, and rebuilt A and B from the RTL. The C3 and C4
rows give stepping A; their B figures equal those of E1. Both rebuilt A13
and E1 exactly: the final DEF of each stepping is the same byte for byte,
and sign-off's records equal those of A13 and E1.

The release runs of A13 and E1 with ``signoff run --release`` are in
``release_1_0.rst``.

F1 is ``make gds`` at 8 threads with the die and core fixed as figures, and
its final DEF is that of A13 byte for byte. E2 and E3 are stepping B with
spare cells and stepping B1, built from F1 with ``make gds-b`` and ``make
gds-b1`` at 8 threads. Their figures are sign-off's own at B's 60 ps of hold
uncertainty, and both were recorded. D1 to D4 were trials of the B1 script
at 4 threads on copies of B. D1 and D2 ran sign-off only for equivalence,
structure, frozen, slack, electrical, crossings and rtl, D3 for eleven
checks without drc, lvs and ir, and D4 stopped at the flow's own final
report, whose figures its row gives. D2 failed on slew only.

C5 ran ``make signoff`` from a clean checkout of commit 3adc07b and rebuilt
A, B and B1 from the RTL and the patch. Its row gives stepping A; its B and
B1 figures equal those of E2 and E3, and it rebuilt F1, E2 and E3 exactly.

Stepping C
----------

T1 to T8 built trees on the placed database of run 8 with the macro clocks
off, for the flow's own power estimate of the tree at the typical corner.
G1 to G5 are ``make gds-c`` at 8 threads. Their setup and hold are
sign-off's own where sign-off ran, else the flow's (marked). C6 and C7
rebuilt A, B and B1 in fresh clones after the shared scripts changed.
Back end 13 (``backend_13_stepping_c.rst``) has the records.
C8 is ``make signoff`` on a clean checkout, which rebuilt A, B, B1 and C
and signed off each with the figures of A13, E2, E3 and G5; its row gives
C, and ``signoff run --release`` passed on all four (Release 1.2,
``release_1_2.rst``).

===  ===============================================  =================  ===========  ==========  ===========  ===========
run  change                                           stage reached      setup WNS    hold        tree power   power
===  ===============================================  =================  ===========  ==========  ===========  ===========
T1   A's tree settings, for reference                 tree               --           --          18.3 mW      --
T2   sizes 2 to 8, buf_2 leaves, 200 um               tree               --           --          7.95 mW      --
T3   buf_4 levels, 300 um                             tree               --           --          7.18 mW      --
T4   every driver sized, levels to 0.45 ns            tree               --           --          6.09 mW      --
T5   levels to 0.25 ns                                tree               --           --          6.19 mW      --
T6   levels to 0.18 ns                                tree               --           --          6.35 mW      --
T7   leaves sized only                                tree               --           --          7.65 mW      --
T8   leaves sized, no dummy loads (taken)             tree               --           --          6.97 mW      --
G1   first build of C                                 sign-off, FAIL     +0.130 ns    +0.027 ns   7.51 mW      45.56 mW
G2   split tie nets routed again, macro outputs       sign-off, PASS     +0.192 ns    +0.039 ns   7.50 mW      45.55 mW
G3   lead +0.2 ns, hard channels                      grt, FAIL          not read     not read    --           --
G4   no buffer removal on global routes               final              -0.066 ns*   +0.038 ns*  --           --
G5   rebuffer chains taken out                        sign-off, PASS     +0.234 ns    +0.019 ns   7.50 mW      45.53 mW
C6   A, B, B1 rebuilt at commit 625ee0d               gds                same DEFs    --          --           --
C7   A rebuilt at commit c89096e                      gds                same DEF     --          --           --
C8   make signoff of all four at commit f077f7a       release, PASS      +0.234 ns    +0.019 ns   7.50 mW      45.53 mW
===  ===============================================  =================  ===========  ==========  ===========  ===========

The tree power of T1 to T8 is the flow's estimate of the clock group on
placement parasitics, which reads 18.70 mW on B1's final database against
sign-off's 18.67 mW. That of G1, G2 and G5 is sign-off's. Figures marked *
are the flow's own on its extraction. G2 passed sign-off but failed the
clock report and the spare reach of ``make checks-c``. G5 passed both.

Derivative D
------------

D1 to D8 are D's flow at 8 threads, Va, Vb, T1 and E1 trials at 4 threads
(Back end 14, ``backend_14_derivative_d.rst``). The setup and hold columns
give the flow's own figures at the stage reached, on global-route
parasitics for a placement (marked g), after the tree's repairs (marked t)
or on the flow's extraction of the final database (marked x), and
sign-off's where it ran. R1 and R2 rebuilt A to C after the flow scripts
that they share with D changed.

===  ===============================================  =================  ===========  ===========  ===========  ========  ===========
run  change                                           stage reached      setup WNS    setup TNS    hold         overflow  power
===  ===============================================  =================  ===========  ===========  ===========  ========  ===========
D1   first placement, the plan as first written       place              -3.272 ns g  -107.4 ns g  --           0         --
D2   u_ifft_buf1 over the west stack                  place              -0.909 ns g  -13.65 ns g  --           0         --
D3   D2 at 8 threads, pins written                    place              -0.909 ns g  -13.65 ns g  --           0         --
D4   first full build, D3's pins                      gds                -0.528 ns x  -5.50 ns x   -0.198 ns x  0         --
Va   u_symbol_buffer under u_ifft_buf1, over west     place              -1.604 ns g  -47.75 ns g  --           0         --
Vb   u_ifft_buf1 back under u_ifft_buf0 (taken)       place              -1.167 ns g  -4.12 ns g   --           0         --
D5   Vb at 8 threads, pins written                    tree               -0.220 ns t  -4.18 ns t   +0.043 ns t  0         --
T1   D5 without the rebuffer move                     tree               -0.487 ns t  -13.06 ns t  +0.037 ns t  0         --
D6   full build with D5's pins                        sign-off, FAIL     -0.191 ns    -2.14 ns     -0.068 ns    0         48.00 mW
E1   D6's routed ECO with setup and hold repair       eco                +0.018 ns x  --           +0.050 ns x  --        --
D7   corner blockage, spare lines, test pins          grt                -0.478 ns    -10.26 ns    -0.004 ns    0         --
D8   D7's pins, routed setup and hold repair          sign-off, FAIL     -0.478 ns    -7.47 ns     +0.030 ns    0         47.54 mW
D9   D8 with endpoint hold cells, stopped             cts                --           --           --           --        --
D10  D8 with endpoint hold cells and head growth      final              -0.056 ns x  -0.13 ns x   -0.127 ns x  0         --
D11  D10 with delay-cell heads grown too              sign-off, FAIL     -0.237 ns    -1.60 ns     +0.031 ns    0         47.52 mW
R1   A, B, B1 rebuilt at commit 3b29a70               gds                same DEFs    --           --           --        --
R2   A, B, B1, C rebuilt at commit 20443cf            gds                C differs    --           --           --        --
R3   C rebuilt at commit 89b2d87                      gds                same DEF     --           --           --        --
R4   A rebuilt at commit 89b2d87                      gds                same DEF     --           --           --        --
R5   A and C rebuilt at commit 1b93489                gds                same DEFs    --           --           --        --
R6   all five rebuilt at cc13323 from an empty build  sign-off, OPEN     -0.237 ns    -1.60 ns     +0.031 ns    0         47.52 mW
D12  R6 with six later clock branches at the ECO      sign-off, FAIL     -0.021 ns    -0.02 ns     +0.025 ns    0         47.54 mW
D13  D12 with six more, twelve in all                 sign-off, PASS     +0.041 ns    0            +0.026 ns    0         47.58 mW
R7   A and C routed ECO again with the new step       gds                same DEFs    --           --           --        --
R8   A and D rebuilt at ee35901 from an empty build   gds                same DEFs    --           --           --        --
D14  diodes at the macro edges in the routed ECO      sign-off, FAIL     -0.0003 ns   -0.0003 ns   +0.025 ns    0         --
D15  D14 with the pin strips off during the ECO       sign-off, FAIL     -0.091 ns    -0.095 ns    +0.007 ns    0         --
D16  diodes before global routing, strips off         sign-off, FAIL     -0.091 ns    -0.255 ns    +0.005 ns    0         47.57 mW
D17  D16 with later clock branches and a cell swap    sign-off, FAIL     +0.034 ns    0            -0.0003 ns   0         --
D18  D17 with a hold cell at wdata[18]'s scan input   sign-off, PASS     +0.021 ns    0            +0.010 ns    0         47.59 mW
R9   A and C rebuilt with the diode and swap steps    gds                same DEFs    --           --           --        --
===  ===============================================  =================  ===========  ===========  ===========  ========  ===========

D6 failed sign-off on setup (35 endpoints), hold (13 endpoints) and the
clock-pin slew at the typical corner (238 ps on 28 pins); every other
check passed, with the die at 1,642,032 um2 and 48.00 mW on the workload.
In R2 every stage of A whose scripts had changed ran again and wrote the
same database as before, so no later stage of A, B or B1 ran, and their
final DEFs equal release 1.2's. C's tree stage wrote another database: the
timing report of the longest rebuffer chain, added before the chain
removal for D's record, changed the repairs that follow it. R3 rebuilt C
without that report, and its tree and global-route databases and its final
DEF equal those of run C8 byte for byte (SHA-256 of release 1.2).

R4 and R5 ran again every stage of A and C whose scripts had changed since
R3 (A's tree and routed ECO stages, C's routed ECO stage). Each wrote the
same database as before, and all four final DEFs equal release 1.2's.

R6 built every stepping from an empty build folder after B and B1 took B's
own limits file and the APB crossing's reasons were rewritten in
``constraints/func.sdc`` (Back end 15, ``backend_15_b_limits.rst``). The
final DEFs of A to C equal release 1.2's, A to C gave SIGNOFF PASS with the
figures of A13, E2, E3 and G5, and its row gives D, whose sign-off figures
equal D11's.

D12 and D13 put delay cells in front of chosen clock branches in D's routed
ECO stage (Back end 16, ``backend_16_d_clock_delays.rst``). D13 gave
SIGNOFF PASS and is D's record in ``signoff.csv``. R7 ran A's and C's routed
ECO stages again after that stage's script changed; both final DEFs equal
release 1.2's.

R8 rebuilt A and D from an empty build folder on a replaced machine: A's
final DEF equals release 1.2's and D's equals D13's. D14 to D18 put an
antenna diode beside each SRAM input and each gate that an SRAM output
drives (Back end 17, ``backend_17_d_macro_diodes.rst``): D14 and D15 in the
routed ECO stage, D16 to D18 in the global-route stage, with the pin edge
strips taken off. D14 and D15 failed electrical checks and setup (D15 also
the placement check), D16 setup, D17 hold by 0.3 ps; their sign-off runs
were stopped after those results, but D16's, which ran in full. D18 gave
SIGNOFF PASS and is D's record in ``signoff.csv``. R9 ran A's and C's
global-route and routed ECO stages again with the new steps (C from its
tree stage, after a stopped run); their final DEFs equal release 1.2's.

D8 failed sign-off on setup (62 endpoints, behind a 0.84 ns hold cell) and
on the slew of u_symbol_buffer's clock branch (0.954 ns), and passed every
other check.
D9 was stopped in its tree stage when R2 showed that the tree stage's
timing report changed the repairs after it. D10 and D11 are full builds
without that report. D11 failed sign-off on setup alone (19 endpoints);
its other figures and checks are in Back end 14.
