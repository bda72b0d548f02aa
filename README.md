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

Stepping A of the block passes the `signoff` command: run B10 on the routed
and repaired database ended in SIGNOFF PASS with all 29 checks (setup, hold,
electrical, DRC, LVS, IR drop, equivalence, gate simulation, coverage and
mutants among them). The design is not yet signed off, because one of the
project's own checks misses: the SRAM clock lead ranges from 0.77 to 1.31 ns
at the slow corner over the interface registers, against 0.8 to 1.0 ns
(`signoff/pending`). The B stepping ECO has not been started.

The table gives the targets of the specification against the measured
results. Sign-off figures come from run B10 (`runs/runs.rst`, recorded in
`runs/signoff.csv`) on the RTL frozen at the commit that records them; later RTL changes need a
reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| setup WNS, slow corner | >= 0 at 7.10 ns, 0.21 ns uncertainty | +0.041 ns | B10 sign-off, both modes |
| hold, slow and fast corners | >= 0, 40 ps uncertainty | +0.057 ns | B10 sign-off, both modes |
| max transition, core nets and SRAM pins | 1.2 ns | no pin over | B10 electrical |
| static IR drop per rail | 3% | 0.45% VDD, 0.10% VSS in B8; within 3% in B10 | B8 and B10 ir |
| DRC and LVS | clean, no waiver | clean | B10 drc and lvs |
| output interval, 16 carriers | exactly 11 cycles | 11 to 11 cycles, 16 carriers | testbench workload run |
| testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% lines, 99% branches; 27 of 30 and 20 of 20 | `make bench` |
| cells (logic, no buffers or ties) | about 32,000 planned, at most 64,000 | 28,355 | first synthesis, `doc/floorplan.rst` |
| starting utilization, 4:1 outline | 54% | 54.0%, core 2,647.2 x 661.5 um, die 2,667.4 x 684.2 um | floorplan |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns at every interface register | 0.77 to 1.31 ns (miss) | `make clock-report` on B9 |
| hold-buffer share | under 8% of cell area | 0.42% (155 delay cells) | `make hold-share` on B9 |
| power, workload | none | 56.5 mW | B10 power |

The B stepping (60 ps hold uncertainty, 0.8 ns transition limit, by ECO on
the routed A database) has not been started.

## Documents

- `doc/spec.rst`: the specification, with the frame timeline, arithmetic and schedules.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/floorplan.rst`: outline, macro rows, pins, power grid, clock tree and scan.
- `doc/model.rst`, `doc/verification.rst`, `doc/dft.rst`: the reference model, the testbench and the test checks.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command (the sign-off checks),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Only a `signoff` run
that ends with SIGNOFF PASS is signed off.

## Building and testing

The test command is

    make ci

It lints the RTL, runs the reference model's proofs, runs the sign-off
function checks on the RTL (`lock`, `design`, `bench`), runs the flow through
global placement, holds the placed design to the floorplan and scan targets,
and runs `signoff run --early` on the placed database.

Other targets: `make model` (model proofs), `make cases` (regenerate the
testbench cases from the model), `make unit` (unit testbenches), `make place`
(the flow to global placement), `make gds` (clock trees, routing, the routed
repair, the final database and the GDS), and `make signoff`, which builds the
GDS, runs `signoff run` in full and then the project's own checks on the final
database (scan shift, four-state simulation, utilization, hold-buffer share,
SRAM input drivers and the clock report). Every stage is rebuilt when the
content of its inputs changes. `build/` holds every result and can be a link
to a folder elsewhere.

The figures above come from the same make targets run stage by stage in one
build folder. `make signoff` as a single command from a clean checkout takes
about an hour and a half on 8 threads and has not been run yet.
