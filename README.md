# Lacewing-MCTX

Lacewing-MCTX is the multi-carrier GSM transmit channelizer of a base-station
front end. It modulates up to 16 GSM carriers with GMSK, places them in 200 kHz
bins of a 64-point IFFT and synthesizes one 12.8 Msps complex stream with a 2x
oversampled polyphase filter bank. It is one hardened block of IHP SG13G2,
`lacewing_mctx`, with nine single-port SRAMs, closed at the slow corner at
7.10 ns (140.8 MHz). The chip uses two instances of it, one per transmit
antenna.

![routed layout](runs/routed.png)

## Status

Release 1.2 of the block holds four steppings. Stepping A is the block as
placed and routed from the RTL frozen at commit 254f8d7 (run A13). Stepping
B is made from A's routed database by an ECO for 60 ps of hold uncertainty
and a 0.8 ns transition limit, and carries 55 clusters of spare cells (run
E2). Stepping B1 is a metal-only change on B's routed database that fixes
the burst input with those spares: a word that can't be written into the
timeslot in which it was accepted is dropped and sets STATUS bit 4 (run E3;
Lacewing-MCTX specification, Late and extra burst words in stepping B1). Its
RTL and testbench are a patch in `eco/b1/` that make applies to a copy.
Stepping C is the next all-layer revision: B1's RTL built again from
synthesis with B's targets, B1's pins and a clock tree sized for power (run
G5; Lacewing-MCTX floorplan, Stepping C). It draws 45.53 mW on the workload
against B1's 56.61 mW and replaces B1 in the next all-layer tapeout, where
the chip re-times its clock with C's views (Lacewing-MCTX integration,
Release 1.2).

Derivative D is C's design in a slot of 2,400.00 x 684.18 um, 10% less die
area, for the next chip (Lacewing-MCTX floorplan, Derivative D; run D18).
Its outline, macro plan, pins, spare grid and feed points are its own, and
its function, testbench, constraints and supplies are C's. D gives
SIGNOFF PASS, recorded with `--record` (run D18). Its global-route stage
puts an antenna diode beside each SRAM input and each gate that an SRAM
output drives, so that the kit's antenna deck, with a diode or driver
counted only from the metal that joins it, finds no marker (Back end 17,
in `runs/`). Its setup misses were mended in the routed ECO stage by delay
cells in front of 19 chosen clock branches, a smaller delay cell on one
register output and a hold cell at one scan input, chosen on sign-off's
parasitics (Back ends 16 and 17). Two of D's project checks still miss
(the list below and `signoff/pending`). Release 1.3, which adds D, is not
complete.

A, B and B1 are those of release 1.1, and give SIGNOFF PASS, pass every
project check and pass `signoff run --release` (Release 1.1, in `runs/`).
B and B1 are signed off against B's own limits
(`signoff/lacewing_mctx_b.limits.toml`: 0.8 ns of transition and 60 ps of
hold uncertainty on every clock), recorded with `--record` in run R6,
and pass `signoff run --release` against them.
The flow scripts that C shares with them changed, and fresh clones rebuilt
A, B and B1 from them with final DEFs equal byte for byte to the release
databases (runs C6 and C7, Back end 13). C gives SIGNOFF PASS, recorded
with `--record`, passes every project check of `make checks-c`, and its
views pass the views check. Its figures come from the database that commit
931cabc builds (run G5).

The flow scripts that D shares with A to C changed for D. Runs R1 to R5
rebuilt A, B, B1 and C from them in the working tree: every stage whose
scripts changed ran again, and the final DEFs of all four equal the
SHA-256 of release 1.2 (`runs/release_1_2.sha256`; Runs, in `runs/`).
Run R6 built all five steppings from an empty build folder at commit
cc13323: the final DEFs of A to C again equal release 1.2's, A to C gave
SIGNOFF PASS with the figures below, their project checks and the views
check passed, and D's sign-off figures equal D11's (Back end 15, in
`runs/`). D13 then changed the routed ECO stage's script, so A's and C's
routed ECO stages ran again (run R7), and their final DEFs equal release
1.2's. D18 changed the global-route and routed ECO stages' scripts, so
A's and C's stages from global route on ran again (run R9, C from its
tree stage), and their final DEFs equal release 1.2's. A `make signoff` of all five steppings as one command from a
clean checkout has not been run yet.

Release 1.2 is complete. `make signoff` on a clean checkout of commit
f077f7a (run C8, 183 min) rebuilt A, B, B1 and C, ended with SIGNOFF PASS
for each, passed every project check of each and the views check of all
four, and its `--record` figures equal those of A13, E2, E3 and G5 in
`runs/signoff.csv`. `signoff run --release` then passed on all four in the
same clone (Release 1.2, in `runs/`).

The table gives the targets of the specification against sign-off's figures
and the project's checks on the final databases (Runs, in `runs/`). D's
figures come from run D18 (Back end 17), the database that commit 396b621
builds. `make checks-d` on it fails on the two items of D in
`signoff/pending`, and on nothing else once `flow/insertion_d.tsv` was
written again from D18's views.

| target | limit | A (run A13) | B (run E2) | B1 (run E3) | C (run G5) | D (run D18) |
|---|---|---|---|---|---|---|
| setup WNS, slow corner, both modes | >= 0 at 7.10 ns, 0.21 ns uncertainty | +0.148 ns | +0.137 ns | +0.137 ns | +0.234 ns | +0.021 ns |
| hold WNS, all corners, both modes | >= 0; 40 ps uncertainty for A, 60 ps for B, B1, C and D | +0.056 ns | +0.036 ns | +0.036 ns | +0.019 ns | +0.010 ns |
| max transition, core nets and SRAM pins | 1.2 ns for A, 0.8 ns for B, B1, C and D | no pin over | no pin over (worst 0.701 ns) | no pin over (worst 0.775 ns) | no pin over | no pin over |
| clock-tree slew at every tree pin, both corners | 0.8 ns | 0.395 ns | 0.395 ns | 0.395 ns | 0.290 ns | 0.498 ns |
| SRAM clock lead | within each macro's derived window, both corners | 9 of 9 macros | 9 of 9 macros | 9 of 9 macros | 9 of 9 macros, lead raised 0.2 ns | 9 of 9 at the slow corner, 6 of 9 at the fast corner, open |
| static IR drop per rail | 3% | 0.45% VDD, 0.10% VSS | 0.45% VDD, 0.10% VSS | 0.45% VDD, 0.10% VSS | 0.31% VDD, 0.09% VSS | 0.11% VDD, 0.10% VSS |
| DRC and LVS | clean, no waiver | clean | clean | clean | clean | clean |
| stricter antenna deck | ratio 200, up to 220 stands | 201.2 at most | 201.1 at most | 201.1 at most | 203.2 at most | no marker |
| hold-buffer share | under 8% of cell area | 0.42% | 0.41% | 0.41% | 0.44% | 1.15% |
| ECO change | at most 3% added or resized, no move over 10 um | | 2.56% with 880 spares, no cell of A moved | none added, removed or moved; 16 spares rewired, 49 nets rerouted, +3,213 um of wire | not an ECO | not an ECO |
| equivalence with the synthesized netlist | proved | proved | proved against A's (3788 registers) | proved against the patched RTL's (3790 registers) | proved against B1's synthesis (3790 registers) | proved against B1's synthesis (3790 registers) |
| scan | every flop in a chain | 3788 flops in 9 chains | same, 55 spare flops outside | 3790 flops in 9 chains, 53 spare flops outside | 3790 flops in 9 chains, 55 spare flops outside | 3790 flops in 9 chains, 47 spare flops outside |
| output interval, 16 carriers | exactly 11 cycles | 11 to 11 cycles | same RTL | 11 to 11 cycles | 11 to 11 cycles | 11 to 11 cycles |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99% branches; 27 of 30 and 20 of 20 | same RTL | 100% lines, 99% branches; 27 of 30 and 20 of 20 | 100% lines, 99% branches; 27 of 30 and 20 of 20 (B1's bench) | 100% lines, 99% branches; 27 of 30 and 20 of 20 (B1's bench) |
| spare reach | every logic cell near a spare of each kind | | 207.1 um at most (limit 225 um) | | 198.8 um at most | 256.8 um at most, open |
| die | at most 1,824,955 um2 (A to C), 1,642,032 um2 (D) | 2,667.36 x 684.18 um | same | same | same | 2,400.00 x 684.18 um (1,642,032 um2) |
| starting utilization | 54% for A to C, about 60% for D, within 3 points | 54.0% | 54.0% | 54.0% | 54.0% | 60.1% |
| final utilization | | 60.1% | 60.8% | 60.8% | 59.2% | 66.9% |
| power, workload, and its split (tree, flip-flops, SRAMs, other) | 50.0 mW for C and D | 56.55 mW: 18.65, 14.33, 17.28, 6.29 | 56.59 mW: 18.66, 14.32, 17.28, 6.33 | 56.61 mW: 18.67, 14.33, 17.28, 6.33 | 45.53 mW: 7.50, 14.04, 17.29, 6.71 | 47.59 mW: 8.83, 14.06, 17.28, 7.43 |

What is open:

- The B stepping's ECO reads setup before routing on stale parasitics of the
  nets it buffered (Lacewing-MCTX design review, row M7). It changed
  nothing in runs E1 and E2.
- The lead trim of A keeps 50 ps of hold slack at A's 40 ps uncertainty,
  which is 30 ps at B's 60 ps (row M6). It did not bind on A13, and the hold
  of B and B1 passed at 60 ps.
- The clock report and the clock-slew check refuse a SPEF that names nets
  or pins the database lacks or leaves a routed net out (row M3), but a
  SPEF of other routing of the same nets and pins would still pass.
- The earliest interface register of `u_symbol_buffer` lies 7 ps (A) and
  5 ps (B and B1) above the low end of its lead window at the fast corner,
  so that window has little room.
- In B1 a drop and a STATUS write of 1 to bit 4 at the same core edge are
  checked only at the register block (unit test), since the APB crossing
  hides that edge from the ports. STATUS bit 4 names neither the carrier
  nor the timeslot of a dropped word (design review, rows V5 and V6).
- The open-window net that B1 taps reads 0.775 ns of slew at the slow
  corner, 25 ps inside the limit, because its new loads lie up to 200 um
  from its driver.
- The B ECO repeats some of A's routed-repair steps (antenna rounds, cell
  bookkeeping, final stage) instead of sharing them, since moving them into
  a shared file would change A's hashed inputs and rebuild A.
- The block carries no metal fill. Its densities and what the chip's fill
  must respect are in Lacewing-MCTX integration, Fill and density.
- C's clock insertion delays miss B1's by more than 0.1 ns on three of
  eight figures (core_clk earliest at both corners, latest at the fast
  corner, by up to 0.236 ns), so the chip re-times with C's views. `make
  insertion-compare` holds C's views to the re-timing figures in
  `flow/insertion_c.tsv`, not to B1's.
- Run C8 ran on a replaced machine, so its final DEFs were not set beside
  those of the working-tree runs A13, E2, E3 and G5; its sign-off figures
  equal theirs in full, and the SHA-256 of its DEFs are kept in its record
  for the next rebuild. In a clone outside the project's folder the lock
  check has nothing to compare; it passed in the working tree.
- C's hold slack at the fast corner is 19 ps at 60 ps of uncertainty
  (B1 36 ps), and its worst clock-pin slew at the typical corner is
  127.5 ps against 150 ps.
- C's and D's setup repair at the tree stage strings dozens of
  sg13g2_buf_1 on one net, which the stage then takes out again (171 cells
  in run G5, 484 in D5). In D the longest chain (35 cells) sat on the side
  branch of a net into u_pfb_bank0's data input, beside a path to the
  output registers that kept failing: the rebuffer move unloads the failing
  net again on every pass, in front of the buffer it placed before, while
  the SRAM's early clock leaves the branch over 3 ns to give. Leaving the
  move out of the setup repair (trial T1) built no chain but ended 0.27 ns
  worse, so the stages keep the removal by name (Back end 14).
- These project checks of D miss, and stand in `signoff/pending`: at the
  fast corner 104 SRAM interface registers (78 of u_context, 25 of
  u_ifft_buf1, 1 of u_symbol_buffer) lead their macro by up to 0.076 ns
  less than the clock report's window (sign-off's hold passes at
  +0.010 ns; D13 had 52 registers, by up to 0.057 ns, before the diodes
  went on the SRAM pins); and the spare reach is 256.8 um against 225 um
  at the east end of the row between u_context and u_symbol_buffer.
- D's setup passes by 21 ps and its hold by 10 ps, and its worst clock-pin
  slew at the typical corner is 148.2 ps against sign-off's 150 ps (D13
  read 123.6 ps): at `u_ifft.total_i[3]` to `[6]`, which the sum gate's
  tree buffer `clkbuf_5_1_0_u_ifft.sum_clk` drives from more than 400 um away,
  and at the `w_im_digits` registers of an engine leaf, one of which the
  routed ECO stage upsized and legalized 84.5 um from its place. The 19
  later clock branches, the cell swap and the named hold
  cell were chosen by hand on sign-off's parasitics of runs R6, D12 and
  D16, since the flow's own extraction carries the nominal capacitance of
  the extraction rules, while sign-off reads the slow corner with 1.12
  times it, so the routed repair sees those paths with about 0.2 to 0.4 ns
  more slack than sign-off. Another placement, tree or global route of D
  changes the tree's buffers and what hangs below them: the stage stops on
  a name that is gone or a swapped cell that is another cell, but a clock
  entry whose name survives is not checked again, so `flow/eco_d.mk` must
  then be chosen again by hand.
- The pin edge strips of every stepping (20 um along each macro's pin
  edge, laid as placement blockages with a 50% density cap) hold no cell,
  because the legalizer keeps every cell out of a blockage whatever its
  cap; counted in A's and C's final databases and D13's routed one.
  The interface registers stand beyond them. The comment in
  `flow/macros_a.tcl` and `flow/macros_d.tcl` that interface registers and
  hold buffers share the strips is not true and was left as it is, since
  changing those scripts rebuilds every stepping;
  the floorplan notes say what the strips do (Lacewing-MCTX floorplan,
  Keep-outs and density). D takes them off at global route for its diodes.
- D's diodes stand in the pin edge strips and at the gates that the SRAM
  outputs drive. The stricter antenna deck finds no marker on D18, but A,
  B, B1 and C, which have no such diodes, keep their markers of up to
  203.2 (under the 220 that may stand) and were not changed.
- Release 1.3 is not complete: `make signoff` of all five steppings from a
  clean checkout has not been run. A to C were rebuilt in the working tree
  only (runs R1 to R7). In the working tree, `signoff run --release` passed
  on A, C and D13 at commit 388c7ce (record 19 of 19 each), and on B and B1
  at commit 117bf1b, whose databases are unchanged since, and on D18 at
  commit 98d76c9 (30 passed, record 19 of 19). The release run leaves out
  the kit's extra DRC rules at this size; D18's `--record` run ran them
  and passed.
- D takes its own insertion delays (latest 2.89 ns slow, 1.30 ns fast,
  against C's 2.09 and 0.94 ns), so the chip re-times with D's views
  (Lacewing-MCTX integration, Derivative D).
- The hold-buffer share counts the repairs' `hold*` cells by name and
  leaves out the routed stage's 84 `eco_hold` delay cells of D, and the 19
  `eco_clock_delay` cells of its later clock branches, which are clock
  cells.
- `make ci` also synthesizes B1's RTL and runs C's and D's flows through
  placement with `signoff run --early` on each; `.ci/run` on a clean clone
  of commit 396b621 (the last commit that changed code or checks), with an
  empty HOME, passed in 20.1 min.

## Documents

- `doc/spec.rst`: the specification, with the frame timeline, arithmetic and schedules.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/floorplan.rst`: outline, macro rows, pins, power grid, clock tree and scan, stepping C and derivative D.
- `doc/integration.rst`: the hand-off views and what the chip must provide.
- `doc/model.rst`, `doc/verification.rst`, `doc/dft.rst`: the reference model, the testbench and the test checks.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command (the sign-off checks),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Python 3 with NumPy, GNU patch, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a `signoff` run
that ends with SIGNOFF PASS is signed off.

## Building and testing

The test command is

    make ci

It lints the RTL, runs the reference model's proofs, runs the sign-off
function checks on the RTL (`lock`, `design`, `bench`) and on the patched
copy of B1 (`design`, `bench`), runs the flow of A through global
placement, holds the placed design to the floorplan and scan targets, and
runs `signoff run --early` on the placed database. It then synthesizes B1's
RTL, runs the flows of C and D side by side through global placement with
`signoff run --early` on each, holds D's placed design to D's own
floorplan targets, and runs the self-tests of the project's checks, of D's
checks and of the power split.

Other targets: `make model` (model proofs), `make cases` (regenerate the
testbench cases from the model), `make unit` (unit testbenches), `make place`
(the flow to global placement), `make gds` (clock trees, routing, the
routed repair, the final database and the GDS of stepping A) and
`make gds-b` (the ECO of stepping B on A's final database, its final
database and GDS), `make b1-src` (the patched copy of the RTL, testbench and
cases of B1 in `build/b1/src`), `make synth-b1` (its synthesis), `make
gds-b1` (the metal-only change of B1 on B's final database, its final
database and GDS), `make bench-b1` and `make unit-b1` (B1's bench and
register unit test). Every stage is rebuilt when the content of its inputs
changes. `build/` holds every result and can be a link to a folder
elsewhere. The final databases are `build/flow/a/final.odb`,
`build/flow/b/final.odb`, `build/flow/b1/final.odb`,
`build/flow/c/final.odb` and `build/flow/d/final.odb`.

`make gds-c` builds stepping C: B1's synthesis (`make synth-b1`) through
floorplan, placement with spare clusters, the clock tree sized for power,
routing, the routed repair, the final database and the GDS, in
`build/flow/c/`, with the stage targets `place-c`, `cts-c`, `grt-c`,
`route-c`, `eco-c` and `final-c`. `make views-c` and `make checks-c` build
its views and run its project checks. `make power-split` groups sign-off's
power of one stepping by its place in the clock network, and `make
power-estimate` gives the flow's own estimate of a database on the
workload's activity. `make pin-file` writes `flow/pins_b1.tcl`, the pins
that C takes from B1's final database, and `make insertion-retime` writes
`flow/insertion_c.tsv`, the insertion delays of C's views that the chip
re-times with. Run both by hand when B1 or C change, and commit the files.

`make gds-d` builds derivative D in the same way from B1's synthesis, in
`build/flow/d/`, with the stage targets `place-d` to `final-d`, and `make
views-d` and `make checks-d` build its views and run its project checks.
`make pin-file-d` writes `flow/pins_d.tcl` from D's placed database and
`make insertion-figures-d` writes `flow/insertion_d.tsv` from D's views.
Run both by hand when D's placement or views change, and commit the files.

`make signoff` builds all five steppings to GDS and runs `signoff run` in
full with `--record` on each. After each run it runs the project's own
checks on that stepping's final database: scan shift, four-state
simulation, utilization, hold-buffer share, SRAM input drivers, the clock
report, the clock-tree slew, the stricter antenna deck, for B the ECO
changes against A and the spare reach, for B1 the changes against B, for
C the spare reach, its pins and insertion delays against B1's views and
the self-tests of those comparisons and of the power split, and for D the
same with D's floorplan check, its west and east pins against B1's, its
abstract against its pin file and its insertion delays against its own
figures. It checks the hand-off views of all five, compares the final
DEFs of A to C with the SHA-256 of release 1.2 (`runs/release_1_2.sha256`)
and ends with the verdict of each stepping. `make views` writes the views for chip integration (GDS,
LEF, Liberty per corner, netlists with and without supplies, SPEF per corner
and SDC per mode) into `build/views/a/`, `build/views/b/`,
`build/views/b1/`, `build/views/c/` and `build/views/d/` (Lacewing-MCTX
integration, Views).
