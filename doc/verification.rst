Lacewing-MCTX verification
==========================

The top-level testbench ``lacewing_mctx_tb`` (``tb/lacewing_mctx_tb.sv``)
checks the RTL of ``lacewing_mctx`` against the cases that the reference model
writes. It instantiates the design once as ``dut``, drives only its ports and
reads only its ports. Each run reads ``tests/cases/NAME/stim.hex`` and
``tests/cases/NAME/expect.hex``, applies the stimulus events at the core edges
that they name, compares every output sample at its exact edge, and adds checks
of its own on the burst handshake, the APB responses and the resets. The last
line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

Running the testbench
---------------------

The sign-off tool builds the testbench with Verilator and runs it once for each
plusargs entry of ``design.json``, from the project root, with
``+period_ns=7.1`` added last::

    signoff run signoff/lacewing_mctx.toml --only design,bench

To run it directly, build it with the SRAM models and the clock gate cell of
the PDK and start it from the project root::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --top-module lacewing_mctx_tb -Mdir build/tb/obj -o sim \
      $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
      $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
      $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
      tb/lacewing_mctx_tb.sv
    build/tb/obj/sim +test=workload +period_ns=7.1

``+test=NAME`` selects the case folder. ``+period_ns`` sets the core clock
period. Both clocks, the drive points and the sample points follow the table
below. The case files are written by ``make cases`` and must be regenerated
whenever the model changes.

A run prints a progress line every 20,000 core edges, one line for each reset
it applies, a count of passed and failed checks for each group of checks, the
figures and the verdict. The first 20 failures are printed with their epoch,
edge and values. Failures at the end of the run and the watchdog are always
printed.

Clocks, resets and timing
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``clk``
     - Period from ``+period_ns`` (7.10 ns). The first rising edge is at half a
       period.
   * - ``pclk``
     - Period 20 ns. The first rising edge is at 6.13 ns. At 7.10 ns the edges
       of the two clocks never coincide, and their phase steps by 1.3 ns on each
       ``pclk`` cycle.
   * - Power-up reset
     - ``rst_n`` and ``presetn`` fall at time 0 and rise at 0.5 ns. ``rst_n``
       falls again after the second ``clk`` edge and ``presetn`` after the
       second ``pclk`` edge. Both are released together 1.05 ns after the first
       ``clk`` edge that comes at least 100 ns after the later fall (132.40 ns
       at 7.10 ns).
   * - Core inputs
     - Driven 1.05 ns after a ``clk`` rising edge.
   * - Core outputs
     - ``iq_valid``, ``iq_i`` and ``iq_q`` are sampled 0.45 ns after the edge
       that registers them. ``bst_ready`` is sampled 0.55 ns before the edge
       that sees it.
   * - APB
     - Driven 2.05 ns after a ``pclk`` rising edge. ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are sampled 1.55 ns before the edge
       that sees them.

The short pulse at power-up gives every asynchronous reset a falling edge
before any logic leaves reset. A simulation that starts from random values
(gate-level runs, or Verilator with ``+verilator+rand+reset+2``) would otherwise
leave a flop behind a clock gate, such as CARRIER_EN, at its random value,
because such a flop sees neither a clock nor a reset edge while the reset is
held low from time 0.

The testbench numbers the core edges as the specification does (Lacewing-MCTX
specification, Edge numbering). The first ``clk`` edge that samples ``rst_n``
high is edge -2 of a new epoch, so edge 0 is two edges later. Edges while
``rst_n`` is low belong to no numbered position.

Stimulus events
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - How it is applied
   * - 0x01, 0x02
     - APB write or read, one at a time in file order. The setup phase is driven
       after the first ``pclk`` rising edge that follows the core edge of the
       event and the end of the transfer before it. The access phase follows,
       and the transfer ends at the first ``pclk`` edge that sees PREADY.
   * - 0x03
     - ``bst_strobe`` is high in the cycle that ends with the event edge.
   * - 0x04
     - The word is offered from the event edge, or from the edge after the
       previous word was accepted if that is later, and is held until an edge
       sees ``bst_valid`` and ``bst_ready`` both high. Bits 31:0 of the line
       give the edge at which the model accepts it: bit 31 is set when the
       model accepts it within the run, and bits 27:0 then hold the edge.
   * - 0x05
     - ``rst_n`` falls after the event edge, stays low for d ns and rises after
       the next ``clk`` rising edge.
   * - 0x06
     - ``presetn`` falls after the first ``pclk`` rising edge that follows the
       event edge and rises d ``pclk`` cycles later. With flag bit 0 set, it
       falls instead after the first such edge that raises ``apb_pready`` for
       the transfer on the bus, so the master never sees that response.
   * - 0xFF
     - The run ends after the outputs of the event edge have been compared.

Two behaviours are not fixed by the case file format and are chosen here. A
transfer that is in flight when ``presetn`` falls stays on the bus with PSEL
and PENABLE high and completes after the APB reset, as a master in another
reset domain would hold it. A burst word that waits when ``rst_n`` falls stays
offered through the reset. The model refuses a case in which a transfer is open
at an APB reset or a word waits at a core reset, so neither choice changes the
expected data. The one exception is a read under an APB reset with flag bit 0.
The slave has finished that read once, and it starts the read again after the
release because PSEL is still high, so the model accepts it only for a read,
which has no side effect.

Probes after a reset
~~~~~~~~~~~~~~~~~~~~

Every reset release is followed by an access in the first cycle after it. In
the first ``pclk`` cycle after ``rst_n`` rises, and in the cycle in which
``presetn`` falls, the testbench starts a probe transfer ahead of the case's
transfers, unless a transfer is already on the bus. A probe that starts as
``presetn`` falls stays on the bus through the APB reset, so the slave sees a
pending transfer while PREADY must stay low, and the same transfer is the
access of the first cycle after the release. The power-up release gets its
probe after both resets rise. While the core is down (``rst_n`` low, or more than 64
edges before edge 264 of its epoch) the probe writes 0 to OUT_GAIN. It must end
with PSLVERR, and if the write took effect, every later output sample would be 0
and mismatch. Otherwise the probe reads ID, and when the core was running at its
start it must return 0x4d435458 without PSLVERR.

In the first core cycle after ``rst_n`` rises, a probe burst word (carrier 15,
data 0x5aa5c33c) is offered for one cycle if no word of the case is waiting.
It must not be accepted.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check group
     - Rule
   * - listed samples
     - At every edge listed in ``expect.hex``, ``iq_valid`` is 1 and ``iq_i`` and
       ``iq_q`` equal the listed values.
   * - iq_valid low elsewhere
     - At every other edge, resets included, ``iq_valid`` is 0.
   * - 11-cycle spacing
     - Within an epoch, each ``iq_valid`` after the first comes exactly 11 edges
       after the one before, and one must come 11 edges after the last.
   * - iq_i and iq_q held
     - Between two samples of an epoch, ``iq_i`` and ``iq_q`` keep the values of
       the last sample.
   * - bst_ready low after a word
     - In the cycle after an edge that accepts a word, ``bst_ready`` is 0.
   * - bst_ready low to F(0)
     - While ``rst_n`` is low and at every edge up to and including edge 264 of
       an epoch, ``bst_ready`` is 0, so no word is accepted. The probe word is
       never accepted.
   * - burst words accepted on time
     - Every word is accepted at exactly the epoch and edge that the model
       gives, and a word that the model accepts within the run must have been
       accepted by its end. A word that waits in the holding register keeps
       ``bst_ready`` low, so this also checks when ``bst_ready`` rises again.
   * - PREADY low in APB reset
     - In every ``pclk`` cycle while ``presetn`` is low, ``apb_pready`` is 0,
       also with a probe transfer pending.
   * - PREADY and PSLVERR low outside access
     - From the third ``pclk`` edge on, ``apb_pready`` and ``apb_pslverr`` are
       0 at every edge that does not end an access phase (bus idle, or the end
       of a setup phase).
   * - PSLVERR in core reset
     - A transfer ends with PSLVERR when ``rst_n`` fell during it more than three
       ``pclk`` cycles before its end. A transfer that met no core reset ends
       with PSLVERR when edge 264 of the epoch came less than two ``pclk`` cycles
       before its end or has not come at all, because the acknowledge of an
       access needs two cycles to cross.
   * - APB outcomes
     - PSLVERR equals flag bit 0 of the event. For a read with flag bit 1, PRDATA
       equals d.
   * - PRDATA 0 outside reads
     - In every ``pclk`` cycle from the third edge on, ``apb_prdata`` is 0
       unless PREADY is high and PSLVERR low in the access phase of a read.
   * - probes after a reset
     - The ID read of a probe while the core runs returns 0x4d435458 without
       PSLVERR.
   * - end of run
     - Every listed sample has come, every transfer has ended, every strobe
       has been driven and every APB reset has been applied. A transfer that sees no PREADY within 2,000 ``pclk``
       cycles fails. A watchdog stops a run that outlasts the epochs of its case
       by more than 2,000 core edges for each core reset and 4,000 at the end.
   * - case files
     - Both files exist and are in order, and ``stim.hex`` has an end event and
       no unknown kind.

Judging starts at the third ``clk`` edge and at the third ``pclk`` edge, when
both resets have been low again for a cycle. A core reset that falls in the
last three ``pclk`` cycles of a transfer may come after the slave has seen the
acknowledge, so the transfer may end either way.

Figures
-------

The workload run prints the throughput figures that the sign-off goals read.
Every run also prints ``FIGURE cycles``, the number of core edges it simulated.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Meaning
   * - ``sample_interval_max_cycles``
     - Longest interval between two consecutive ``iq_valid`` pulses of one
       epoch. An interval that spans a core reset is not counted.
   * - ``sample_interval_min_cycles``
     - Shortest such interval.
   * - ``active_carriers``
     - Bits set in the last CARRIER_EN value of the case that takes effect (an
       APB write to 0x008 whose expected PSLVERR is 0).

Results
-------

The table gives the runs on the RTL at 7.10 ns, each with its own case files.
Every run passed with no failed check, both through the sign-off tool and
directly.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 14 16

   * - Run
     - APB transfers
     - Burst words
     - Strobes
     - Core resets
     - APB resets
     - Samples compared
     - Checks passed
   * - workload
     - 418
     - 640
     - 8
     - 1
     - 0
     - 3,341
     - 100,711
   * - hops
     - 450
     - 912
     - 14
     - 2
     - 0
     - 4,693
     - 142,213
   * - apb
     - 412
     - 60
     - 5
     - 1
     - 0
     - 2,804
     - 83,431
   * - bursts
     - 178
     - 85
     - 7
     - 1
     - 0
     - 3,832
     - 115,217
   * - reset_core
     - 228
     - 223
     - 11
     - 4
     - 0
     - 3,635
     - 111,780
   * - reset_apb
     - 195
     - 140
     - 7
     - 1
     - 4
     - 2,746
     - 82,851
   * - reset_both
     - 188
     - 142
     - 7
     - 3
     - 2
     - 2,603
     - 80,201

The workload run gives ``sample_interval_max_cycles`` 11,
``sample_interval_min_cycles`` 11 and ``active_carriers`` 16. The seven runs
take about 5 s of simulation together. One word of ``bursts`` still waits at
the end of the run, as the model expects. The runs from random start values
(``--x-initial unique`` with ``+verilator+rand+reset+2``, seeds 1 to 8, and
``+verilator+rand+reset+1``) were last made before the cases of the review of
the specification were added and have not been repeated since.

Each check was seen to fail on a bad input before it was trusted. The bad
inputs were a stand-in top level with planted faults, edited copies of the case
files and edited copies of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check group
     - Bad input that failed it
   * - listed samples
     - One flipped bit in a sample, K_OUT of 25 in the RTL
   * - iq_valid low elsewhere
     - K_OUT of 25, a 12-cycle gap
   * - 11-cycle spacing
     - A 12-cycle gap
   * - iq_i and iq_q held
     - Outputs that follow a counter between samples, ``iq_q`` reloaded between
       samples in the RTL
   * - bst_ready low after a word
     - ``bst_ready`` kept high after a word, in the stand-in and in the RTL
   * - bst_ready low to F(0)
     - ``bst_ready`` high in reset, high at the reset release (probe word
       accepted), high before F(0) in the RTL
   * - burst words accepted on time
     - One acceptance edge in a copy of the bursts case moved by one edge
   * - PREADY low in APB reset
     - PREADY forced high while ``presetn`` is low, and the second stage of the
       APB reset synchronizer without its reset (a sign-off mutant, seen in
       reset_apb at the APB reset with flag bit 0)
   * - PREADY and PSLVERR low outside access
     - The abort term of ``mctx_apb`` with its request input inverted, which
       raises PREADY and PSLVERR on an idle bus while the core is in reset (a
       sign-off mutant of the second draw, seen at the core resets of reset_both)
   * - PSLVERR in core reset
     - Register access without PSLVERR in reset, and before F(0) in the RTL
   * - APB outcomes, probes
     - A wrong ID value
   * - PRDATA 0 outside reads
     - Bit 17 set in the idle value of ``apb_prdata`` (a sign-off mutant)
   * - end of run
     - No PREADY at all, a strobe and a sample placed after the core reset of
       their epoch, a sample past the end, an end event that never comes
       (watchdog), an APB reset with flag bit 0 moved to the end event
   * - case files
     - Missing files, unordered samples, an unknown kind, no end event

Cases from the design review
----------------------------

The rows C2 to C5 and N3, N7 and N11 of the design review each have a
directed case. Row C1 is covered by the structure of the SRAM wrappers and is
not a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 8 16 60 16

   * - Row
     - Run
     - Case
     - Result
   * - C2
     - apb
     - After a strobe, a write to bank 1 of carrier 5 (the bank of the next
       timeslot) and to bank 0 (the bank of the old timeslot) while the window
       is closed, and writes to the bank in force after the window has opened.
       Each ends with PSLVERR, and the later reads of every CFG word return the
       old values.
     - pass
   * - C3
     - bursts
     - Carrier 3 sends six words into one window. The sixth waits, the word
       offered right after the next strobe is accepted only at the edge after
       the sixth has been written, and the sixth is word 0 of the last
       timeslot, which the output shows.
     - pass
   * - C4
     - reset_core
     - The first core reset follows three taken strobes. Bank 1 of every
       carrier is then written without PSLVERR, a strobe with no carrier
       enabled is taken, bank 0 is written, and the carriers are enabled. The
       output matches the model up to the next core reset.
     - pass
   * - C5
     - hops
     - Carriers 2, 3 and 4 share bin 40, and all 16 carriers share bins 9 and
       32. A model check counts the I and Q sums of these loads that saturate,
       and those for which saturating after each addition would give another
       value. With three carriers, 28 sums saturate and 9 depend on the order
       over 28 loads. With sixteen, the counts are 22 and 22 over 12 loads.
     - pass
   * - N3
     - bursts
     - The fifth word of carrier 9 is accepted 3 cycles before a strobe seen at
       frame cycle 22, whose next write edge is 5 edges after the strobe. The
       word waits and becomes word 0 of the following timeslot. The next burst
       of carrier 9 then fills words 1 to 4, its fifth word waits for the
       window after that, and the last timeslot shows it as word 0 and the
       first word of the burst after it as word 1.
     - pass
   * - N7
     - bursts
     - The run starts with the procedure of the interface. No burst is sent
       before the core reset. After it, the first bursts go to half 1, a strobe
       is taken with every carrier disabled, the next bursts go to half 0, and
       CARRIER_EN is written before a strobe at frame cycle 30. That frame from
       t_s + 4 on and the next one carry the enabled carriers from half 1, and
       every sample of both matches the model.
     - pass
   * - N11
     - apb
     - A write of 0xFFFFFFFF to ID and a write of 0xFFFFFFFB to STATUS, with bit
       2 set, end without PSLVERR. The reads that follow return the ID value
       and the same STATUS value, so bit 2 stays set until a write of 0x4
       clears it.
     - pass

Each of these cases fails on a bad input. Case files written with the write
window closing five edges late (the late word then lands in its own
timeslot) give 1,720 sample mismatches in ``bursts``. Case files that expect
PSLVERR for the ID write and a cleared bit 2 after the STATUS write give two
APB mismatches in ``apb``. The model refuses the N7 stimulus with the carriers
enabled at the first strobe after the reset, because the frames before the
boundary would then read an unwritten half.

Mutants
-------

The sign-off mutant check was run with ``-j 4`` on the default draw and on
the second draw (``--seed 2``). The bar is 26 of 30 mutants over all modules
and 14 of 20 in control logic, counting those proved equivalent as caught.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - default, before these cases
     - 27 of 30
     - 20 of 20
     - pass
   * - default, now
     - 27 of 30
     - 20 of 20
     - pass
   * - second, before these cases
     - 24 of 30
     - 14 of 20
     - fail
   * - second, now
     - 27 of 30
     - 16 of 20
     - pass

Five survivors of the second draw can be seen at the ports and now have a
test:

* An unaligned address taken as aligned (``u_regs.aligned`` stuck at 1). The
  ``apb`` run reads five unaligned addresses and writes unaligned OUT_GAIN,
  CFG and COEF addresses. Each access must end with PSLVERR and no effect.
* The top digit 2 of the output multiply (``u_output.pick[4]`` stuck at 0).
  The second and third epochs of ``reset_core`` run with OUT_GAIN 0x9C6B and
  0xE4D7, whose top two bits are 2 and 3.
* The abort of ``mctx_apb`` with its request input inverted. It raises PREADY
  and PSLVERR on an idle bus while the core is in reset, which fails the new
  check of PREADY and PSLVERR outside an access phase.
* The enables of the bank in force reloaded in every cycle (``strobe_take``
  stuck at 1 for ``enable_bank``). The last epoch of ``hops`` drops carrier 5
  with a strobe seen at frame cycle 28, so that the load step at t_s + 3 takes
  its bin 14 while the old enables are still in force.
* Partial-sum saturation in the write data of ``u_pfb_bank2``. The last epoch
  of ``hops`` sets every tap of positions 0, 1, 2, 29 and 30 to 32767 and runs
  16 steady tones on even bins. In that epoch 948 partial sums saturate, with
  about 215 write-backs in each bank and I and Q at both rails.

The survivors that remain change nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why no port shows it
   * - ``u_regs.u_req_sync.q`` without reset (default draw)
     - The flop differs from its reset value only up to the first ``clk``
       edge after ``rst_n`` falls. Every flop that reads it is held in reset
       then, except the copy of the request payload, which the next request
       overwrites before it is used. ``rst_n`` is low for at least 80 ns, so
       the difference is gone before the release.
   * - Bit 3 of the carrier number stuck at 1 in the compare of sample file
       entry 14 (default draw)
     - Carrier 6 then also writes entry 14 (bank 0, carrier 14). Carrier 14
       writes that entry 176 cycles later in the same sweep, and the IFFT load
       reads bank 0 only after the sweep has ended.
   * - ``bank_req`` of the filter bank banks always 1 (default draw)
     - Idle cycles become reads. The lane uses the read register only in the
       cycle after its own read, and a read does not change the memory.
   * - ``u_apb.u_apb_reset.stage1`` without reset (second draw)
     - The first stage always loads 1, so without its reset the APB side
       leaves reset one ``pclk`` edge after ``presetn`` rises instead of two.
       The interface gives no cycle count for that release.
   * - ``u_regs.u_req_sync.stage1`` without reset (second draw)
     - As for ``q`` above. The stage is cleared by the first ``clk`` edge in
       reset, long before the release.
   * - ``u_ifft.u_first_gate`` enable stuck at 1 (second draw)
     - ``first_bin`` then loads in every cycle. It is read only at the odd
       load step that follows its even step by one cycle, when it still holds
       the value of that even step.
   * - ``clear_addr[7:6] == 0`` stuck at 1 in ``u_ifft.clear_write`` (second
       draw)
     - The clear pass writes zeros to the IFFT buffers 256 times instead of
       64, at the same addresses. The buffers are not used before F(0).
   * - ``u_ifft.u_ifft_buf0.men_q`` stuck at 1 (second draw)
     - The macro is enabled in idle cycles with neither read nor write, which
       changes no memory word and no read data.
   * - The result phase inverted in the reload of ``u_output.acc_q`` (second
       draw)
     - The accumulator is reloaded with 2048 at slot cycles 8 and 9 instead
       of 7. The result is taken at 7 and the first step comes at 10, so every
       released result is the same. Only the first result after a reset
       differs, and it is never released.
   * - ``u_regs.xfer_ack`` without reset (second draw)
     - The flop clears at the first ``clk`` edge in reset, because the request
       synchronizer is reset. The APB side sees the acknowledge only through a
       synchronizer that the core reset holds in reset.

Stepping B1
-----------

Stepping B1 has its own testbench changes and cases in ``eco/b1/bench.patch``,
which you apply after the RTL change at the root of the repository::

    patch -p1 < eco/b1/rtl.patch
    patch -p1 < eco/b1/bench.patch

The patch adds the run ``+test=drops`` to ``design.json``, replaces the
``bursts`` case with the one that the model writes for B1 and adds the
``drops`` case. The other six cases are the same files as in A and B. The
testbench prints a progress line at every strobe, and it reads its cases from
the ``tests/cases/`` folder beside the ``tb/`` folder that its source was
compiled from, so a patched copy of the tree under ``build/`` runs its own
cases from the project root. The first line of a run names that folder.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks in B1
   * - bursts
     - The sixth word of carrier 3 is dropped at the edge after its
       acceptance. The word of carrier 6 offered two edges after the next
       strobe is then accepted at once and waits alone for the window. The
       fifth word of carrier 9, accepted 3 cycles before a strobe at frame
       cycle 22, is dropped at t_s + 1, and the next two bursts of carrier 9
       fill words 0 to 4 with no shift. No word waits at the end of the run.
   * - drops
     - Seven carriers on distinct bins over eleven timeslots, two of which last
       only two frames. Carriers 0, 5, 9 and 14 send five words in every
       window. Carrier 2 sends a sixth and a seventh word and carrier 7 a sixth
       word, and carrier 11 later sends a sixth word. Each is dropped at the
       edge after its acceptance, and the word queued behind it is accepted one
       edge later. Three late words are dropped at t_s + 1: one accepted 3
       cycles before a strobe at frame cycle 22, one accepted 1 cycle before a
       strobe at frame cycle 26 (whose write edge would be t_s + 1) and one of
       carrier 11, with four words written, accepted at the strobe edge itself
       (t_s = 6036, dropped at 6037). The next word is offered at t_s + 1 and
       accepted at t_s + 2. After the first two of these strobes that word is
       written at W + 3 as word 0, although its carrier still had five words
       counted when the window opened, and a second word offered at t_s + 2 is
       accepted at W + 4. A late word accepted 6 cycles before a strobe at
       frame cycle 27 (t_s = 4515) is written at t_s, and the next word, of
       carrier 2 with four words written, is accepted at t_s + 1 and written at
       W + 3 (5131) as word 0. STATUS is read before any drop (bit 4 at 0),
       after drops (1), after a write of 0x10 (0), after a strobe into the
       closed window (bits 2 and 4 at 1), after a write of 0x4 (bit 4 still 1)
       and after a write of 0x10 (both 0), and again around the later drops and
       clears. A dropped word differs from the word that B1 puts in its place
       in every other bit.
   * - drops, strobes at W - 1
     - Edges are those of epoch 1. A word of carrier 14 is accepted at t_s + 5
       of the strobe at 7252 and waits. The strobe seen at 7943, one edge
       before W, is taken at W and closes the window at once. The word waits on
       through the next closed window and is written at 8651 (W + 3 of the
       strobe at 7943) as word 0. Later a word of carrier 9 is offered at W =
       11112 of the strobe at 10672 and accepted there, while a strobe seen at
       11111 closes the window at W. It is written at 11819 (W + 3) as word 0.
       Each word differs in every other bit from the word 0 that its half held,
       and the timeslot that reads it runs for at least 1,200 cycles, so the
       output shows a word that is lost. STATUS reads after both windows give
       bit 4 at 0.
   * - the other six
     - Traffic without extra or late words gives the same results as in A
       and B.

The model checks, when it writes these cases, that B1 writes the same
symbol-buffer words and gives the same output samples as B on the same
stimulus without the dropped words (Lacewing-MCTX reference model, Stepping
B1). This covers the five-word traffic of the other carriers. It also
refuses ``drops`` when the model drops other words, or when a word named
above is accepted at another edge or lands as another word.

The table gives the sign-off function runs (``--only design,bench``, ``-j 4``)
on the patched copy of ``make b1-src``, with the B1 RTL (``make bench-b1``)
and with the RTL of A and B under the same testbench and cases (a design
file of its own that names ``rtl/`` of the repository).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - B1 RTL
     - RTL of A and B
     - Checks passed on B1
   * - drops
     - pass
     - fail: 1,299 samples, 189 acceptance edges, 5 STATUS reads
     - 83,528
   * - bursts
     - pass
     - fail: 2,157 samples, 15 acceptance edges
     - 115,217
   * - the other six
     - pass
     - pass
     - as in Results

The first failures on the RTL of A and B are::

    [tb] MISMATCH stim.hex entry 302 (epoch 1 edge 1380), read 0x004, ended at epoch 1 edge 1397: PRDATA 0x00000009, expected 0x00000019
    [tb] MISMATCH stim.hex entry 291 (epoch 1 edge 912): word accepted at epoch 1 edge 2316, expected at edge 1185
    [tb] MISMATCH stim.hex entry 238 (epoch 1 edge 3332): word accepted at epoch 1 edge 3724, expected at edge 3332

The first two come from ``drops`` and the third from ``bursts``. The numbers of
failed samples equal those that the model of B gives for the full stimulus.
The eight runs took 3.05 s of simulation together in ``make bench-b1``, of
which ``drops`` took 0.28 s. A run with coverage and mutants added (``--only
design,bench,coverage,mutants``, ``-j 4``, default draw) on the B1 RTL gave
100% of lines (858 of 858) and 99.02% of branches (303 of 306), and 27 of 30
and 20 of 20 mutants caught. The three survivors are those of A's default draw in
Mutants, which change nothing at the ports. The mutants in the new logic of
``mctx_burst_in`` were all caught by ``drops``.

Three edited copies of the B1 RTL were built directly and run on ``drops``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Result
   * - a waiting word, or a word accepted at W, joins the timeslot at W
       although a strobe taken at W closes the window
     - fail: the two STATUS reads after the strobes at W - 1 give bit 4 at
       1, and 422 samples differ
   * - a word waiting at W is judged at W with the old counts
     - fail: the queued word is accepted at W + 1 instead of W + 4, and
       1,047 samples differ
   * - a clear of bit 4 wins over a drop at the same edge
     - pass

The last copy passes because the clear takes effect at an edge that the APB
crossing decides. The model lets a transfer take effect anywhere in a window of
up to 64 cycles, so no case can place an access exactly at a drop. The two
rules of the specification for an access at the drop edge are checked instead
on the register block alone, with ``make unit-b1``. It builds the patched copy
and runs ``tests/unit/mctx_regs_b1_tb.sh`` on its ``mctx_regs``. The
testbench drives the request of the crossing from the core clock, so the
access edge, the edge that raises ``xfer_ack``, comes a fixed 4 edges after
the request, and every access is checked to keep that spacing. It pulses
``word_drop`` one edge before, at and one edge after the access edge of a
STATUS read and of a STATUS write of 0x10.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Drop at the access edge
     - -1
     - 0
     - +1
   * - STATUS read, bit 4
     - 1
     - 0, next read 1
     - 0, next read 1
   * - bit 4 after a write of 0x10
     - 0
     - 1
     - 1

The script was run on four register blocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Register block
     - Result
   * - B1 (``make unit-b1``)
     - pass, 153 checks
   * - A and B (``rtl/`` of the repository)
     - fail, 11 of 153 checks: bit 4 reads 0 where a drop must set it. The
       block has no ``word_drop`` input, so the script builds the testbench
       without it.
   * - B1 copy in which a clear wins over a drop at the same edge
     - fail, 1 check: bit 4 at 0 after a write at the drop edge
   * - B1 copy in which a read returns bit 4 with the drop of its own edge
     - fail, 1 check: the read at the drop edge gives bit 4 at 1

The unit testbench does not include the APB side (``mctx_apb``), so which
core edge a transfer on the APB reaches is not part of it. From the ports the
two rules stay unchecked.

What is not checked
-------------------

* The testbench never looks inside the design. The bank-port and schedule
  assertions of the RTL fail a run on their own.
* ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, so shift mode and
  the scan chains are not simulated here.
* The phase between ``pclk`` and ``clk`` follows from one fixed offset. Cases
  are written so that their outcomes do not depend on it, and no other offset is
  run.
* The value of PRDATA in a completing read is compared only where the case
  marks the read (flag bit 1) and for ID probes.
* ``iq_i`` and ``iq_q`` are not checked before the first sample of an epoch.
* ``bst_ready`` is compared with the model only through the acceptance edges.
  A cycle in which it is high while ``bst_valid`` is low is not judged.
* Apart from the read under the APB reset with flag bit 0 in reset_apb, only
  probe transfers are on the bus while ``presetn`` is low. In the current cases
  two core resets (in reset_core) fall while a transfer is in flight. The run
  log gives these counts for every run.
* Gate-level runs, coverage and mutants are checks of the sign-off tool
  (``gatesim``, ``coverage`` and ``mutants``) and are not part of the results
  above.
