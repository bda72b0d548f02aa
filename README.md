# Lacewing-MCTX

Lacewing-MCTX is the multi-carrier GSM transmit channelizer of a base-station
front end. It modulates up to 16 GSM carriers with GMSK, places them in 200 kHz
bins of a 64-point IFFT and synthesizes one 12.8 Msps complex stream with a 2x
oversampled polyphase filter bank. It is one hardened block of IHP SG13G2,
`lacewing_mctx`, with nine single-port SRAMs, closed at the slow corner at
7.10 ns (140.8 MHz). The chip uses two instances of it, one per transmit
antenna.

![placed layout](runs/placed.png)

## Status

The design is not signed off. The RTL passes its testbench, and the block is
synthesized and placed on its floorplan; clock tree, routing and the full
sign-off run are the next work. The table gives the targets of the
specification against the latest measured results.

| target | limit | measured | run |
|---|---|---|---|
| output interval, 16 carriers | exactly 11 cycles | 11 to 11 cycles, 16 carriers | testbench workload run |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | 7 of 7 runs, coverage passed, 27 of 30 and 20 of 20 | `make bench` |
| cells (logic, no buffers or ties) | about 32,000 planned, at most 64,000 | 28,355 | synthesis, run 8 in `runs/runs.rst` |
| starting utilization | 54% in a 4:1 outline | 54.0% (core 2,647.2 x 661.5 um) | floorplan, run 8 |
| setup WNS, slow corner, placed | >= -0.355 ns (trial goal) | -0.269 ns with global-route parasitics | run 8 |
| setup WNS, slow corner, signed off | >= 0 ns at 7.10 ns | not yet measured | |
| hold, both corners | >= 0 ns, 40 ps uncertainty | not yet measured (no clock tree) | |
| max transition | 1.2 ns | not yet measured | |
| static IR drop | 3% per rail | not yet measured | |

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
(the flow to global placement). `build/` holds every result and can be a link
to a folder elsewhere.
