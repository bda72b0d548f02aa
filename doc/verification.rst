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
       sees ``bst_valid`` and ``bst_ready`` both high.
   * - 0x05
     - ``rst_n`` falls after the event edge, stays low for d ns and rises after
       the next ``clk`` rising edge.
   * - 0x06
     - ``presetn`` falls after the first ``pclk`` rising edge that follows the
       event edge and rises d ``pclk`` cycles later.
   * - 0xFF
     - The run ends after the outputs of the event edge have been compared.

Two behaviours are not fixed by the case file format and are chosen here. A
transfer that is in flight when ``presetn`` falls stays on the bus with PSEL
and PENABLE high and completes after the APB reset, as a master in another
reset domain would hold it. A burst word that waits when ``rst_n`` falls stays
offered through the reset. The model refuses a case in which a transfer is open
at an APB reset or a word waits at a core reset, so neither choice changes the
expected data.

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
   * - PREADY low in APB reset
     - In every ``pclk`` cycle while ``presetn`` is low, ``apb_pready`` is 0,
       also with a probe transfer pending.
   * - PSLVERR in core reset
     - A transfer ends with PSLVERR when ``rst_n`` fell during it more than three
       ``pclk`` cycles before its end. A transfer that met no core reset ends
       with PSLVERR when edge 264 of the epoch came less than two ``pclk`` cycles
       before its end or has not come at all, because the acknowledge of an
       access needs two cycles to cross.
   * - APB outcomes
     - PSLVERR equals flag bit 0 of the event. For a read with flag bit 1, PRDATA
       equals d.
   * - probes after a reset
     - The ID read of a probe while the core runs returns 0x4d435458 without
       PSLVERR.
   * - end of run
     - Every listed sample has come, every transfer has ended and every strobe
       has been driven. A transfer that sees no PREADY within 2,000 ``pclk``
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
     - 75,715
   * - hops
     - 374
     - 880
     - 12
     - 1
     - 0
     - 3,331
     - 75,691
   * - apb
     - 398
     - 60
     - 5
     - 1
     - 0
     - 2,708
     - 61,327
   * - bursts
     - 178
     - 73
     - 4
     - 1
     - 0
     - 3,436
     - 76,998
   * - reset_core
     - 208
     - 203
     - 10
     - 4
     - 0
     - 3,443
     - 79,046
   * - reset_apb
     - 193
     - 120
     - 6
     - 1
     - 3
     - 2,458
     - 55,565
   * - reset_both
     - 188
     - 142
     - 7
     - 3
     - 2
     - 2,603
     - 59,905

The workload run gives ``sample_interval_max_cycles`` 11,
``sample_interval_min_cycles`` 11 and ``active_carriers`` 16. The seven runs
take about 3 s of simulation together. They also pass from random start values,
built with ``--x-initial unique`` and run with ``+verilator+rand+reset+2``
(seeds 1 to 8) and with ``+verilator+rand+reset+1`` (all ones).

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
   * - PREADY low in APB reset
     - PREADY forced high while ``presetn`` is low
   * - PSLVERR in core reset
     - Register access without PSLVERR in reset, and before F(0) in the RTL
   * - APB outcomes, probes
     - A wrong ID value
   * - end of run
     - No PREADY at all, a strobe and a sample placed after the core reset of
       their epoch, a sample past the end, an end event that never comes
       (watchdog)
   * - case files
     - Missing files, unordered samples, an unknown kind, no end event

What is not checked
-------------------

* The testbench never looks inside the design. The bank-port and schedule
  assertions of the RTL fail a run on their own.
* ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, so shift mode and
  the scan chains are not simulated here.
* The phase between ``pclk`` and ``clk`` follows from one fixed offset. Cases
  are written so that their outcomes do not depend on it, and no other offset is
  run.
* PRDATA is compared only where the case marks a read (flag bit 1) and for ID
  probes. Its value on a PSLVERR response or outside a transfer is not
  specified and is not checked. PREADY outside an access phase is not checked.
* ``iq_i`` and ``iq_q`` are not checked before the first sample of an epoch.
* The time at which ``bst_ready`` rises again after a word is not checked
  directly. It shows only through the expected samples.
* A burst word that still waits at the end of a run is reported and does not
  fail the run.
* Because the model refuses a case whose transfer is open at an APB reset, only
  probe transfers are on the bus while ``presetn`` is low. In the current cases
  one core reset (in reset_core) falls while a transfer is in flight. The run
  log gives these counts for every run.
* Gate-level runs, coverage and mutants are checks of the sign-off tool
  (``gatesim``, ``coverage`` and ``mutants``) and are not part of the results
  above.
