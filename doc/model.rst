Lacewing-MCTX reference model
=============================

The reference model describes in Python everything that the Lacewing-MCTX
specification makes visible at the ports of ``lacewing_mctx``. Each unit of the
specification is one class with the names of the specification: frame
sequencer, burst input, GMSK modulator, carrier sample file, hop remapper,
IFFT, filter bank, output stage and register file. A block object keeps the
memories that survive a core reset and steps the units one core edge at a
time, with the edge numbering of the specification (Lacewing-MCTX
specification, Edge numbering). Every sample is computed with the integer
arithmetic that the specification writes out, so the model is bit-exact and
cycle-exact at the ports.

The model also generates the lookup tables of the RTL and the filter
prototype, proves the bank schedule of the filter bank, and writes the
stimulus and expected output of the top-level testbench. It needs Python 3.11
and numpy and nothing else.

Running the model
-----------------

You run the checks and write the test cases with two commands from the root
of the repository:

.. code-block:: sh

   python3 model/run.py check
   python3 model/run.py cases

Both report their progress line by line and end with a non-zero exit code on
any failure. A check that cannot run (an exception, a missing file) counts as
a failure. Together they take about 12 seconds. The cases of stepping B1 are
written to a folder of their own (see Stepping B1 below).

K_OUT (24) is the one constant ``K_OUT`` in ``model/mctx_model.py``. If the
RTL changes it, change it there and write the cases again.

``python3 model/run.py tables`` rewrites ``rtl/mctx_tables_pkg.sv``. The
package and the case files under ``tests/cases/`` are generated and must not be
edited by hand. Change the generator and run it again. ``check`` fails when
either is out of date.

============================  ================================================
file                          contents
============================  ================================================
``model/tables.py``           Gaussian phase, sine and twiddle tables, filter
                              prototype, SystemVerilog package writer
``model/mctx_model.py``       units of the specification and the edge-stepped
                              block
``model/checks.py``           proofs and numeric checks
``model/guards.py``           case file format, stimulus guards and the
                              start-up procedure
``model/cases.py``            the seven testbench runs, and the drops run of
                              stepping B1
``model/run.py``              command line
============================  ================================================

Tables and prototype
--------------------

The package ``mctx_tables_pkg`` holds the functions ``gauss_phase``,
``sine_quarter``, ``twiddle_re`` and ``twiddle_im`` as case statements. They
follow the formulas of the specification (Lacewing-MCTX specification, Tables
and IFFT) with q(t) from the closed-form integral of the GSM frequency pulse
(3GPP TS 45.004, BT = 0.3). The package passes ``verilator --lint-only`` and
elaborates in Yosys through ``read_slang``. The Gaussian table lies within
+-32641, well inside its 17-bit type.

The prototype is a Kaiser-windowed sinc with beta = 9 and a cutoff of 195
kHz, scaled to a DC gain of 32 so that every polyphase phase sums to 1.0. The
midpoint of the band edges (200 kHz) would give a peak coefficient of 32755,
too close to the Q1.15 limit, so the cutoff is placed 5 kHz lower. One half is
rounded and mirrored, which keeps h[n] = h[639 - n] exact.

=============================  ==================
figure                         value
=============================  ==================
stopband from 310 kHz          93.4 dB
passband ripple to 90 kHz      0.0005 dB
largest coefficient            31936
polyphase phase sums           0.99997 to 1.00009
=============================  ==================

The stopband is limited by the rounding to 16 bits. A larger beta does not
improve it.

What the checks prove
---------------------

Every check that must pass has a companion that runs the same code on a bad
input and must fail. ``check`` reports the companion as passed only when the
failure is seen.

=====================================  =======================================  ===========================================
check                                  result                                   bad input, must fail
=====================================  =======================================  ===========================================
tables package                         matches the generator                    one sine entry changed
prototype                              figures above, symmetric, the 160 COEF   Kaiser beta of 6 (74.1 dB stopband)
                                       words rebuild it
bank schedule (Lacewing-MCTX           no bank with two accesses in any cycle   natural tap order, idle cycle last, write
specification, Lanes and slots)        over 100 frames, both lanes; every       latency 3 (9480 conflicts)
                                       read finds the previous touch of its
                                       own sum in place; both lanes share one
                                       coefficient in every cycle
tone level                             constant carrier in each of the 64       odd-bin negation off (4.99 dB spread)
                                       bins, levels within 0.027 dB
IFFT against ``numpy.fft.ifft``        at most 2.45 LSB off over 300 random     conjugate twiddles
                                       frames (tolerance 4 LSB)
IFFT word pairing                      every second butterfly completes two     stage 5 in the order 0, 16, 1, 17
                                       words, stage 5 in the order 0, 31, 1,
                                       30 gives words (X[p], X[63 - p])
filter bank against the direct form    1280 samples equal, products rounded     coefficient halves swapped in every word
                                       alike, no saturation
partial sums at the rails              saturated write-backs in all four        the workload run (none)
                                       delay-line banks in ``hops`` (215 or
                                       216 in each)
carriers on one bin                    three and sixteen carriers on one bin    the workload run (no shared bin)
                                       in ``hops`` give saturated sums and
                                       sums that depend on the order of
                                       saturation
GMSK phase                             at most 128.7 of 65536 from the ideal    d1 and d2 swapped in the row index
                                       phase, table bound 128.8
one carrier through the block          99.7 % or more of the power within 150   odd-bin negation off (26 % in bin 41)
                                       kHz of the bin centre (bins 5, 22, 41,
                                       63)
case files                             current, complete and ordered            one event changed, one output sample
                                                                                removed
stimulus guards                        every run passes the guards below        five stimuli that ask for a free outcome
start-up procedure (Lacewing-MCTX      the procedure with no burst before the   carriers enabled at the first strobe after
interface, Starting up)                core reset is accepted                   the reset, so the old frames read an
                                                                                unwritten half
=====================================  =======================================  ===========================================

The table bound of the GMSK check is the largest gap between an entry of G and
the exact phase anywhere in the range of resampler phases that its column
covers.

Test cases
----------

Each run writes ``tests/cases/NAME/stim.hex`` and ``expect.hex``. The
testbench reads both with ``$readmemh``. The first line of each file is a
comment. A stimulus line is 128 bits wide:

=========  ================================================================
bits       field
=========  ================================================================
127:120    kind (0x01 write, 0x02 read, 0x03 strobe, 0x04 burst word, 0x05
           core reset, 0x06 APB reset, 0xFF end)
119:116    epoch, which steps by one at every core reset
115:88     edge in the epoch
87:72      APB address, or the carrier of a burst word
71:40      write data, expected read data, burst bits, or the reset length
           (ns for a core reset, pclk cycles for an APB reset)
39:32      flags
31:0       for a burst word, bit 31 set when the model accepts the word
           within the run and bits 27:0 the edge at which it does; 0 otherwise
=========  ================================================================

For a transfer, flag bit 0 is the expected PSLVERR and flag bit 1 marks a
read whose data is compared. For an APB reset, flag bit 0 makes presetn fall
in the cycle in which the slave raises PREADY for the transfer on the bus,
instead of at the edge of the event. The transfer is then cut and runs again
after the release, which the model allows only for a read.

An expected line is 64 bits: epoch in 63:60, edge in 59:32, I in 31:16 and Q
in 15:0.

===============  ======  ======  ==========================================================
run              epochs  cycles  contents
===============  ======  ======  ==========================================================
``workload``     2       37330   16 carriers on distinct bins, five random words for every
                                 carrier in every timeslot, new offsets, gains and bins in
                                 the spare bank each timeslot, 8 timeslots
``hops``         3       52499   strobes at frame cycles 0, 1, 20, 33, 45, 66, 70, 200, 300
                                 and 349, a second strobe in a closed window, moves between
                                 low and high and odd and even bins, 2, 3, 8 and 16 carriers
                                 on one bin with saturating sums, output saturation, then
                                 after a core reset partial sums at the rails and an enable
                                 change at t_s + 3
``apb``          2       31423   ID, STATUS with W1C, writes to ID and to the read-only
                                 STATUS bits, CARRIER_EN, OUT_GAIN, every CFG word of both
                                 banks, 50 COEF reads, same-value COEF writes while running,
                                 PSLVERR for the bank in force, the closed window, nine
                                 unmapped and nine unaligned addresses, strobes before F(0)
                                 and in a closed window
``bursts``       2       42731   the start-up procedure of the interface, interleaved, short
                                 (3 words), long (6 words), missing, a word offered two
                                 edges after a strobe, a last word accepted 3 cycles before
                                 the strobe, and a long timeslot that reads word 1
``reset_core``   5       41455   three core resets in mid-traffic with transfers in flight,
                                 a transfer and a burst word in the first cycles after each,
                                 OUT_GAIN 0x9C6B and 0xE4D7 after the first two
``reset_apb``    2       30785   three APB resets in mid-traffic, transfers right after each
``reset_both``   4       29806   both resets together, twice
===============  ======  ======  ==========================================================

The cycle count is the last edge of the run counted from the first edge of
epoch 0, with 15 edges for each core reset. The testbench prints about 20
more, because it also counts the edges of the power-up reset.

All runs except ``bursts`` start with the same preparation in epoch 0. It writes
configuration bank 1, sends bursts into symbol half 1, strobes with no carrier
enabled, loads the 160 coefficient words, writes bank 0 and the bursts of half
0 once the window opens again, and then resets the core. The reset is needed
because the carrier phase (phase_off) accumulates the offset of bank 0 from
the first sweep on, while bank 0 can only be written after a strobe. Without
it every later sample would depend on the power-up contents of the context
memory. Epoch 1 then enables the carriers with CARRIER_EN and a strobe, using
only contents that were written.

The ``bursts`` run follows the start-up procedure of the interface instead
(Lacewing-MCTX interface, Starting up). No burst is sent before the core
reset. In epoch 1 the first bursts go to symbol half 1, a strobe with every
carrier disabled moves the modulator onto that half, and the next bursts go
to half 0. The enabling strobe is seen at frame cycle 30, so the load steps
of that frame from t_s + 4 on and all of the next frame are enabled while the
modulator still reads half 1. These are the frames that the procedure exists
to define, and they are compared with the RTL like every other sample. The
model refuses the same run with the carriers enabled at the first strobe
after the reset.

The expected output of epoch 0 is zero. It stays zero only if an unwritten
coefficient times a zero sample is zero, which holds in a two-state
simulation. A four-state bench must preset the coefficient memory or it will
see X there.

Placing the stimulus
--------------------

The specification leaves some outcomes free (Lacewing-MCTX interface, Where
requests meet), and the exact pclk phase is chosen by the testbench. The runs
avoid both, and the model refuses a stimulus that does not. You can rely on
these rules when you add a run:

* Transfers are placed at least 64 core cycles apart. The model assumes that a
  transfer takes effect somewhere between its start edge and 64 cycles later,
  and refuses it when its outcome (PSLVERR, read data, the bank in force, the
  window) could change within that time.
* CARRIER_EN is written at least 16 cycles away from any strobe. OUT_GAIN is
  changed only while the output is zero. Coefficients are changed only while
  the filter bank holds zero data (before any carrier is enabled, or after a
  core reset) and otherwise rewritten with the value they hold.
* No burst word is accepted or written within 24 cycles before a taken strobe,
  except words that wait for the next window in any case. A word of a
  carrier with fewer than five words in the window may still be accepted
  late when its first write edge comes at least 3 edges after the strobe,
  because it then waits for the next window whatever the exact closing edge.
* A core reset finds no burst word held or offered and no output sample within
  two edges. The transfers that it meets start at most two edges before it, so
  they end with PSLVERR whatever the pclk phase, and any write among them
  rewrites the value that the memory holds.
* Transfers between the end of a core reset and 8 cycles before F(0) expect
  PSLVERR and have no effect. Transfers within 8 cycles of F(0) are refused.
* No transfer is open from 2 cycles before an APB reset to 12 cycles after it.
* The testbench runs one transfer of its own right after every reset, and the
  windows of the transfers that follow allow for it.

Rules the model settles
-----------------------

The specification does not state these points. The model settles them as
follows. Every run depends on the first two. No outcome of the runs depends on
the exact edges of the last two.

* After a core reset the modulator reads symbol half 0, the half of the
  configuration bank in force, and the burst input writes half 1.
* A core reset clears every wcnt(c), opens the write window and empties the
  holding register. A held word is lost.
* bst_ready is first high in the cycle that ends with edge F(0) + 1. The write
  edges make the outcome the same if it is one cycle earlier.
* STATUS bit 0 changes with the modulator bank at F(m_b) - 416.

Without the odd-bin negation a tone at the centre of an odd bin moves by half
the frame rate (200 kHz) onto the edge of the prototype passband, where it
loses 5 dB, and a GMSK carrier keeps about a quarter of its power within 150
kHz of the bin centre.

Stepping B1
-----------

The model describes steppings A and B unless you ask for B1. Stepping B1
changes only the burst input and STATUS bit 4 (Lacewing-MCTX specification,
Late and extra burst words in stepping B1). ``Block(stepping="b1")`` selects
it, and the cases of B1 are written with

.. code-block:: sh

   python3 model/run.py cases --stepping b1 --out DIR

In B1 a held word carries the first edge at which it is judged. That is the
edge after its acceptance when the window was open, and the edge after W when
it was accepted while the window was closed. From that edge on, the word is
dropped at the first edge where the window is closed or wcnt(c) of its
carrier is 5. The drop is decided before the write of the same edge. It empties
the holding register, changes no count and sets STATUS bit 4. In A and B no
word is dropped and bit 4 reads 0.

Every W resets the counts and the write half, also when a strobe seen at
W - 1 is taken at W and closes the window again at once. A waiting word joins
the new timeslot only when the window is still open at W. Otherwise it keeps
waiting for the window after that, and so does a word accepted at W itself,
because the window is already closed there.

A STATUS read returns bit 4 as it was before the edge at which it takes
effect, so a drop at that edge shows only in the next read. A STATUS write
with bit 4 set clears the bit unless a word is dropped at the same edge. The
cases never place an access at a drop (see below), so only the register block
testbench of Lacewing-MCTX verification, Stepping B1, checks these two rules.

The command writes the seven runs and ``drops`` into DIR. It refuses to
write them into ``tests/cases/``, because the ``bursts`` case of B1 differs
from that of A and B. For each run it reports the dropped words and whether
the files equal those under ``tests/cases/``. Six runs give the same files in
all three steppings. The ``drops`` run names the words that must be dropped,
the acceptance edges that matter and the words that must land as word 0, and
the command refuses the run when the model gives anything else. A model in
which a waiting word joins at W although a strobe taken at W has closed the
window drops the word of carrier 14 at W + 1, and the command then refuses
``drops`` (8 words dropped, 7 planned).

Each B1 run is then run again on the model of B, with the words that B1
dropped taken out of the stimulus. Both runs must write the same words into
the same places of the symbol buffer and give the same output samples, as the
specification requires. A run with dropped words must also differ from B on
the full stimulus, so that the comparison is seen to fail. In the output of
``python3 model/run.py cases --stepping b1`` it does in 2,157 samples of
``bursts`` and 1,299 of ``drops``.

The B1 runs place words right at the strobe, so the 24-cycle margin of
Placing the stimulus does not apply to them. The other rules stay. A STATUS
read, or a STATUS write with bit 4 set, whose window of effect holds a drop
is refused. No rule keeps a strobe away from W, so a case can strobe at
W - 1.

What the model leaves out
-------------------------

The model does not describe the APB crossing cycle by cycle, scan, clock
gating or test mode, and it writes no bst_ready trace. The cases reach symbol
index 44 at most, so words 2 to 4 of a timeslot and the bits past 159 are
modeled but never observed. Partial sums of the filter bank saturate only in
the last epoch of ``hops``, where every tap of positions 0, 1, 2, 29 and 30
is 32767 and 16 steady tones on even bins drive I and Q to both rails. A
butterfly saturates once, in ``hops``. Power-up contents are not modeled.
The model marks every memory word that was never written and refuses a run
in which an enabled carrier or a nonzero sample would use one.
