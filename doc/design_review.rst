Lacewing-MCTX design review
===========================

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through the plan and kept only faults that it
could show. Each row gives the failing case, its severity, the fix that the
plan and the specification now carry, and the test or run that covers it.
Rows R1 to R17 come from the review of the plan. Rows C1 to C5 come from a
second reading of the plan and were checked against the design as it stands.
Rows N1 to N11 come from a review of the specification, and rows M1 to M7
from a review of the macro clock plan as it was changed after routing. Rows
H1 and H2 were found after release 1.0. Rows P1 to P5 come from the review of
the plan for release 1.1, rows V1 to V7 from the review of the B1 change, and
rows Q1 to Q5 from the review of the plan for stepping C.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The filter-bank banks collide at slot boundaries. With banks alternating
       within a slot and a write-back latency of 3, MAC 8's write lands on the
       next slot's first read of the same bank, 64 to 192 times a frame.
     - serious
     - In-place schedule with write-back latency 2, the idle cycle first in even
       slots and last in odd ones, sums in bank u mod 2, and two tap orders chosen
       by frame and slot parity (specification, Lanes and slots).
     - Model proof over 80 frames, with a failing bad schedule; bank-port assertion
       in ``mctx_pfb`` during every testbench run.
   * - R2
     - The output interval is 2 or 20 cycles at frame boundaries, because sample g
       completes at different MAC positions when the lanes swap.
     - serious
     - The output stage re-times every sample to F(m) + 11 q + K_OUT.
     - Workload run, FIGURE sample_interval_min_cycles and _max_cycles held to 11.
   * - R3
     - Odd bins are suppressed, about 80 dB below even bins, by the factor
       (-1)^(k m) of a hop of half the transform length.
     - serious
     - The IFFT load negates a bin when the bin and the frame are both odd.
     - Model tone test on every bin (fails with the negation off); hops run with
       carriers on odd and even bins.
   * - R4
     - The carrier sample file is overwritten during the IFFT load, so a hopped
       carrier jumps by a frame of latency.
     - serious
     - Two banks of 16 entries selected by frame parity.
     - Hops run moving carriers between low and high bins.
   * - R5
     - A reused partial-sum location keeps the old sum, because the next read comes
       before a zero write-back.
     - serious
     - A new sum starts from its product without a read and a completed sum is not
       written back.
     - Workload run against the model, every output sample.
   * - R6
     - An APB reset in mid-transfer clears the held address and data, and the core
       writes address 0 with data 0.
     - serious
     - The crossing's address, data and direction registers take no reset. A request
       that the core has seen completes. The APB side waits for the acknowledge to
       fall before a new request.
     - reset_apb and reset_both runs, APB unit test with presetn in each cycle of a
       transfer.
   * - R7
     - A core reset answers PSLVERR for a coefficient write that took effect.
     - serious
     - The interface states that a transfer in flight when rst_n asserts ends with
       PSLVERR and may have taken effect. rst_n is held for at least 80 ns.
     - reset_core run, APB unit test with rst_n in each cycle of a transfer.
   * - R8
     - The clear pass leaves the IFFT buffers and the sample file stale, so stale
       data reaches about 640 output samples after reset.
     - serious
     - The clear pass zeroes the delay lines, both IFFT buffers, the sample file and
       the carrier state. Enables reset to 0. The first iq_valid is at F(0) + K_OUT.
     - reset_core and reset_both runs against the model, gate-level runs from random
       starts.
   * - R9
     - An SRAM clock lead of 0.4 to 0.6 ns leaves the macros' input hold negative at
       the slow corner.
     - serious
     - A lead of 0.8 to 1.0 ns at the slow corner as the tree stage's target,
       and a window for each macro derived from the slack of its paths at both
       corners (Lacewing-MCTX floorplan, Macro clocks).
     - Sign-off hold at both corners and the hold-buffer share script.
   * - R10
     - The clk pin at the middle of the south edge sits under ``u_ifft_buf1``.
     - minor
     - The south pins stand in the gap between ``u_ifft_buf1`` and ``u_pfb_bank2``.
     - Floorplan check script (pin sides).
   * - R11
     - The last IFFT stage cannot pair p and 63 - p in the order 0, 16, 1, 17.
     - minor
     - Stage 5 issues 0, 31, 1, 30 and so on.
     - Model check of the stage-5 pairing and the IFFT unit test.
   * - R12
     - The burst input can overwrite the tail of the old timeslot right after the
       strobe.
     - minor
     - Burst writes wait while the write window is closed, from the strobe until
       the boundary sweep has ended.
     - Bursts run with a burst right after the strobe.
   * - R13
     - The throughput goal bounded only the longest interval.
     - minor
     - A second goal for the shortest interval.
     - Workload run figures.
   * - R14
     - Two carriers on one bin overflow the 16-bit word.
     - minor
     - Exact sum, then one saturation (see also C5).
     - Hops run collision cases.
   * - R15
     - The modulator's strobe offset was understated.
     - minor
     - The timeslot starts 448 + delta cycles after the strobe, and the latency from
       strobe to output is one constant.
     - Hops run with strobes at every frame phase.
   * - R16
     - Repair to A's limits alone leaves many slew fixes for the ECO.
     - minor
     - A's repair runs with margins toward B's limits.
     - The ECO's count of instances touched.
   * - R17
     - cells = 64000 in the limits is twice the estimate.
     - none
     - Not changed. It is a ceiling for the size check. The planned size is tracked
       by the project's own cell count.
     - Cell count at each synthesis.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An asynchronous core reset clears the registers that drive an SRAM's address
       and enable within the macro's hold window, so a read can disturb two rows and
       a write can land elsewhere in memories that the plan keeps.
     - serious
     - The registers at the macro pins take no asynchronous reset, and their enables
       are cleared at the next edge while the core is in reset. The write data is
       driven from registers without reset.
     - Structure of the wrappers; reset_core run checks the kept coefficients,
       configuration and bursts.
   * - C2
     - A configuration write soon after the strobe overwrites the bank that the tail
       of the old timeslot still uses, or the one the next timeslot will use.
     - serious
     - Configuration writes end with PSLVERR and no effect while the write window is
       closed and when they address the bank in force. The modulator changes banks
       at the boundary sweep.
     - apb run (PSLVERR inside the window and on the bank in force).
   * - C3
     - A sixth word for a carrier is accepted into a full timeslot and lost.
     - serious
     - Five words a timeslot. The sixth waits in the holding register with
       bst_ready low until the window opens for the next timeslot.
     - Bursts run (long burst).
   * - C3 (B1)
     - A sixth word for a carrier is accepted into a full timeslot and lost.
     - serious
     - Stepping B1 drops a sixth or later word at the edge after its
       acceptance. bst_ready is high again from the next edge, STATUS bit 4
       is set, and no other carrier's word is held back.
     - B1 bursts run (sixth word of carrier 3 dropped, and the word of
       carrier 6 offered at t_s + 2 accepted at once) and drops run (sixth
       and seventh words of carrier 2, sixth words of carriers 7 and 11,
       STATUS bit 4 read and cleared). Both fail on the RTL of A and B.
   * - C4
     - After a core reset the kept configuration comes back with its banks
       exchanged after an odd number of strobes.
     - minor
     - Reset selects bank 0 for the map and the modulator, and software writes both
       banks before it enables a carrier (interface, Resets).
     - reset_core run against the model.
   * - C5
     - Three carriers on one bin overflow a 17-bit sum, and saturating after each
       addition depends on the order.
     - minor
     - The exact sum of every enabled carrier on the bin, saturated once to 16 bits.
     - Hops run with three and sixteen carriers on one bin.

Review of the specification
---------------------------

The specification, the interface and the floorplan were reviewed again
against the requirements alone, once they replaced the plan. The rows below
are the faults that review could show, with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With the IFFT word read at slot cycle 0, the first MAC of an odd slot has
       no time for its product. Moving each pair a whole slot later breaks the
       slot-parity rule and gives 112 bank meetings in 80 frames.
     - serious
     - The MACs run 4 edges after the slot start (one more in even slots). A shift
       of every slot by the same offset keeps the schedule free of meetings. The
       specification now gives the offset (Lanes and slots).
     - Bank-port assertion in ``mctx_pfb`` in every testbench run; filter-bank
       unit test.
   * - N2
     - With 5% OCV the lower end of the 0.8 ns SRAM clock lead leaves -9 ps of
       hold at 40 ps uncertainty and -29 ps at 60 ps on the 64x64 write data and
       bit mask, with a macro branch delay of 0.3 ns.
     - serious
     - Aim the macro clock branches at the upper part of the window and read the
       lead at both corners after the tree. The routed repair trims each branch
       on the extraction and keeps at least 50 ps of hold slack at the macro
       inputs (Lacewing-MCTX floorplan, Lead trim after routing).
     - Clock report script (lead within each macro's window at both corners)
       and sign-off hold at both corners. In run A13 every macro lies within
       its window, with 7 ps to spare at the low end of ``u_symbol_buffer``
       at the fast corner.
   * - N3
     - A burst word accepted 3 cycles before the strobe misses its write edge,
       becomes word 0 of the following timeslot, and shifts that carrier by one
       word in every later timeslot.
     - serious
     - The interface now requires the last word of a timeslot to be accepted at
       least 12 cycles before the strobe. The design is unchanged.
     - bursts run (last word accepted 3 cycles before the strobe, then one
       word late in the next two timeslots).
   * - N3 (B1)
     - A burst word accepted 3 cycles before the strobe misses its write
       edge, becomes word 0 of the following timeslot, and shifts that
       carrier by one word in every later timeslot.
     - serious
     - Stepping B1 drops a word still held at t_s + 1 and sets STATUS bit 4,
       so later bursts of that carrier fill words 0 to 4. A word accepted
       while the window is closed still waits and is judged from W + 1 with
       the new counts.
     - B1 bursts run (fifth word of carrier 9 accepted 3 cycles before a
       strobe is dropped at t_s + 1, and the next two bursts land
       unshifted) and drops run (late words at t_s - 3, t_s - 1 and t_s
       dropped at t_s + 1, one at t_s - 6 written at t_s, waiting words
       written at W + 3 as word 0).
   * - N4
     - The enables were said to load at t_s + 1 and take effect at t_s + 4.
     - minor
     - One set of enables for each bank, loaded at t_s + 1 into the incoming
       bank (specification, Hop remapper and IFFT load).
     - hops run; remapper unit test.
   * - N5
     - A transfer already acknowledged when rst_n asserts ends normally, against
       the stated PSLVERR.
     - minor
     - The specification and the interface state that such a transfer completes
       with PSLVERR, unless apb_pready is already high, in which case it ends
       with the response it has.
     - APB unit test with rst_n in each cycle of a transfer.
   * - N6
     - The interface and specification disagreed on accesses during the clear
       pass, and STATUS bit 3 can never be read as 0.
     - minor
     - The interface states PSLVERR until the clear pass has ended and that bit 3
       reads 1 whenever it can be read.
     - reset_core run (access in the first cycle after each reset).
   * - N7
     - After start-up the modulator reads the unwritten half for up to two frames
       after the enabling strobe, and those samples reach the output.
     - minor
     - The start-up procedure in the interface now runs one timeslot with the
       carrier disabled first.
     - bursts run, which starts with the procedure and compares the two
       frames read from the old half; a model guard refuses enabling at the
       first strobe after the reset.
   * - N8
     - A sixth word of one carrier blocks every carrier's words for the rest of
       the timeslot.
     - minor
     - Stated in the interface. The design is unchanged.
     - bursts run (long burst).
   * - N9
     - Write data passed straight to the macro could move with an asynchronous
       reset.
     - minor
     - Already excluded: the write data comes only from registers without reset.
       The specification now says so next to the reset rule.
     - SRAM input check on the synthesized and placed netlists.
   * - N10
     - "Outside the window both are the same bank" and "starts 448 + delta cycles
       after the strobe" contradicted the edges that the specification gives.
     - minor
     - Reworded: the banks agree while the window is open, and symbol 0 starts
       448 cycles after the strobe and is first sampled at F(m_b).
     - Documentation only.
   * - N11
     - The outcome of a write to a read-only register was not stated.
     - minor
     - Stated: ignored, without PSLVERR.
     - APB unit test; apb run (writes to ID and to the read-only STATUS bits,
       read back).

Review of the macro clock plan
------------------------------

The macro clock plan changed after routing: each SRAM's lead is held to a
window derived from its paths instead of 0.8 to 1.0 ns, the routed repair
trims the branches with delay chains only, and slew is mended on the
extraction, which the B stepping reuses on its frozen tree. The changed plan
was reviewed against the requirements alone, on the final database of run
A13. Cases marked "run" were built and checked, the others were reasoned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The low end of a window summed delays from the late arrivals at both
       ends, but hold is checked from the early arrival at the launch
       register. A delay cell after the clock driver of ``u_ifft_buf0``
       passed the report at both corners while the timer read -0.094 ns of
       hold at 60 ps (run).
     - serious
     - Each bound is now the lead at which the timer's slack of the path,
       at 60 ps hold uncertainty, reaches its margin, so the derate and the
       reconvergence credit are included (Lacewing-MCTX floorplan, Macro
       clocks).
     - Routed bad input of the clock report, which now fails with 137
       registers below the window.
   * - M2
     - The high end of the delay-line banks used the late arrival of A_CLK,
       but setup captures on the early one. Three delay cells in front of
       A_DIN[2] of ``u_pfb_bank0`` passed the report while setup read
       -0.023 ns (run).
     - serious
     - As M1, from the setup slack of each path.
     - Routed bad input of the clock report, which now fails with 109
       registers above the window.
   * - M3
     - The report accepts any SPEF without asking whether it belongs to the
       database, and falls back to placement estimates with a note only. An
       older extraction of the same block passed with 1,389 warnings (run).
     - minor
     - Fixed. The clock report and the clock-slew check fail on any warning
       of the timer while reading the SPEF, on a routed net without
       parasitics and on a net whose parasitics lack some of its pins. The
       two routed bad inputs that edit the database now take the edited
       nets' routing off and are extracted by the report. A SPEF of other
       routing of the same nets and pins would still pass.
     - Routed bad inputs: a SPEF without one routed clock net, and one that
       gives that net's parasitics to a net the database lacks
       (``make clock-slew-selftest``).
   * - M4
     - The B database was not held to the windows.
     - minor
     - ``make checks-b`` runs the clock report on B.
     - ``make signoff`` runs ``checks-b``.
   * - M5
     - Bounds rebuilt from the period would ignore a timing exception, so a
       multicycle path into a macro without its hold adjustment would pass.
       No such exception exists (reasoned).
     - minor
     - Covered by the fix of M1, since the timer's slack carries every
       exception.
     - Reasoning only.
   * - M6
     - The trim keeps 50 ps of hold slack at A's 40 ps uncertainty, which is
       30 ps at 60 ps, and the built leads differ from the plan by up to
       48 ps, so a trim could leave the B stepping short of hold. The guard
       did not bind on A13 (reasoned).
     - minor
     - Open. The clock report on A and B fails such a case, and the B ECO
       repairs hold at 60 ps.
     - Clock report on A and B, sign-off hold of B.
   * - M7
     - After the slew mend, a driver net keeps its old extraction and the new
       net has none, so the setup that the ECO reads before routing is
       pessimistic (+0.07 ns against +0.32 ns after routing), and setup
       repair could spend the change budget for nothing (run).
     - minor
     - Open. Setup repair in the ECO changed nothing in its runs, and its
       figures after routing are read from a new extraction.
     - ECO change report and sign-off of B.


Findings after release 1.0
--------------------------

These were found after release 1.0 by measuring the views and by a build
that went wrong. Cases marked "run" were built and checked, the others were
reasoned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The timing models were written with the sg13g2_buf_4 driving cell of
       the constraints on every data input, so its delay was counted into
       the inputs' setup and hold and the chip's own driver would add it
       again. A13's models written with it gave input hold values up to
       31 ps lower at the fast corner and 142 ps lower at the slow one than
       those written without it (run), which hides hold misses at the top.
     - serious
     - The views take the driving cell off every input and give each a
       0.10 ns transition, as the clock ports already had.
     - View check: no driving cell and an input transition in the resolved
       constraints, with a planted bad file.
   * - H2
     - Two makes on one build folder at once wrote a stage's new hash into
       the same file, so one of them moved a mixed hash into place and the
       placement of A was built again (run; it came out the same and
       nothing after it was rebuilt). A missing input file also gave a hash
       without an error, since the pipe's status was that of the last
       command.
     - minor
     - The new hash is written to a file named by the shell's process id,
       and the pipe fails when an input can't be read.
     - A missing input now stops the hash (run). The race itself was not
       played again.

Review of the plan for release 1.1
----------------------------------

The plan for spare cells in B and the metal-only stepping B1 was reviewed
against the requirements before work began. Every finding was folded into
the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A spare flip-flop's clock pin joined to the nearest leaf can land on
       a gated leaf (the remapper and the register banks beside the
       registers are gated), so the sticky bit would only update on
       unrelated APB writes. A full ungated leaf would take a ninth load
       and break the fanout limit of 8.
     - serious
     - The clock pin joins an ungated core_clk leaf that already clocks the
       burst input or the registers and has at most 7 loads. A data net
       gains a load only where it has one free, else a spare buffer.
     - B1 sign-off (electrical, equiv), the clock report and clock-tree
       slew on B1, the drops run of the B1 bench.
   * - P2
     - B's frozen table keeps the clock tree and the logic without an
       exception, and sign-off counts every cell with a clock pin as a tree
       sink and every flip-flop as an end point of the logic, so B fails
       once spares are placed.
     - serious
     - B's frozen table lists ``spare_*`` as an exception, with its reason.
     - B sign-off, frozen.
   * - P3
     - The bursts run (cases C3 and N3) expects B's sixth-word wait and
       late-word shift, so B1's bench fails under the new rule.
     - serious
     - The B1 patch carries the bursts case regenerated from the model in
       its B1 form, and rows C3 and N3 gain B1 versions.
     - B1 sign-off, bench on the patched design.
   * - P4
     - Spare flip-flops keep SCE and SCD tied, so B1's two new flops would
       sit outside every chain and the block would no longer be full scan,
       which no check would notice.
     - medium
     - Both flops are stitched into the nearest core chain by metal, and B1
       has its own chain list for the scan shift check.
     - Scan shift on B1.
   * - P5
     - A metal-only change can't add antenna diodes, and B's ECO needed 24
       of them for 110 changed cells.
     - medium
     - Each spare cluster carries one unconnected antenna diode, and the
       ties are shared in each cluster to keep the budget.
     - B1 sign-off (antenna) and the stricter antenna deck.

The review also noted that the sixth-word drop must be qualified by the
word's timeslot tag, because the window reads open in the cycle of
window_open_pulse while the word counts still hold the old timeslot's. The
RTL patch does so.

Review of the B1 change
-----------------------

The specification of B1 and the first RTL patch were reviewed against the
requirements and the plan. The cases marked "shown" were simulated in Icarus
Verilog on the patched burst input with the frame sequencer, on the patched
register block, or on the whole patched block with behavioural SRAM models.
V6 and V7 were reasoned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A strobe seen at W - 1 is taken at the edge where the window opens.
       A word accepted at W, or one that waited through the closed window,
       was dropped at W + 1, although it arrived while the window was closed
       and B writes it as word 0 of the timeslot after the next (shown).
       window_open_pulse set the tag even with the window closed.
     - medium
     - The tag is now ``~window_closed & (accept | hold_tag |
       window_open_pulse)``, and the specification says that such a word
       keeps waiting for the window after that.
     - B1 drops run (strobe taken at W with a waiting word) and B1
       equivalence with the patched RTL.
   * - V2
     - The first word of a timeslot accepted at t_s is written by B as word
       0 of the new timeslot, but dropped by B1 at t_s + 1, since the window
       is still open at t_s (shown, five drops in six timeslots for a sender
       that starts each burst in the strobe cycle).
     - medium
     - No RTL fix, because the strobe is known only from t_s. The interface
       and the specification state that in B1 the first word of a timeslot
       must be accepted at t_s + 1 or later, and a word at t_s is a late
       word.
     - B1 drops run (one word at t_s dropped, one at t_s + 1 written as
       word 0).
   * - V3
     - The edges at t_s + 1 and W could be read two ways (whether a word at
       t_s + 1 belongs to the ending timeslot, and whether the counts at W
       are old or new).
     - minor
     - The specification gives the rule once in edges: W to t_s belongs to
       the timeslot in progress, t_s + 1 to the next W waits, a joined word
       is judged from W + 1 with the new counts.
     - B1 bursts and drops runs, whose cases are written by the model from
       that text.
   * - V4
     - The sentence that every word B1 writes goes where A and B write it
       fails once a word is dropped (shown: after a sixth word B writes the
       next timeslot's first word as word 1, B1 as word 0).
     - minor
     - The sentence is limited to traffic without extra or late words.
     - Documentation.
   * - V5
     - A STATUS read whose core edge is the drop edge returns bit 4 as 0, and
       no row of Where requests meet said so. The row for a drop and a clear
       at one edge names a core edge that the APB crossing hides (shown on
       the register block).
     - minor
     - Two rows were added, and the clear and drop row says what the ports
       show.
     - Register block unit test of B1 (drop before, at and after the core
       edge of a read and of a write of 0x10).
   * - V6
     - The sender can't see a drop. Bit 4 names neither carrier nor
       timeslot (reasoned).
     - minor
     - None in a metal-only stepping, since a carrier field would need four
       more spare flip-flops. The interface says the bit is to be polled
       once per timeslot.
     - Documentation.
   * - V7
     - word_drop is a new combinational path from the count select and the
       strobe register to the holding flag, bst_ready and the flag in the
       register block, and a far spare flip-flop could miss setup (reasoned).
     - minor
     - The patch takes its spares nearest the cells that each one connects,
       and keeps the count compare off the drop gates on its way to the
       write, which trial run D1 had put 1.169 ns over the period.
     - B1 sign-off setup at both corners (run E3, +0.137 ns).

Review of the stepping C plan
-----------------------------

The plan for stepping C, an all-layer revision of B1 with a clock tree built
for power, was reviewed against the requirements alone before it was built.
Every row was reasoned from the kit's Liberty, sign-off's limits and the
released tree, and then covered by the runs and checks named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The plan took its saving from leaves of 20 to 30 sinks. The kit's
       Liberty and sign-off hold every net, clock nets included, to a fanout
       of 8, and the flow's fanout split would put the drivers back, so
       3,790 flip-flops need at least 474 leaf nets whatever the clustering.
     - serious
     - Leaves keep 8 sinks or fewer. The saving comes from the size of each
       leaf driver and from the levels and repeaters above the leaves.
     - C sign-off electrical (fanout on every net, clock nets included) and
       the clock report on C.
   * - Q2
     - A goal of 48.0 mW lay outside the plan's own estimate, which rested
       on Q1's leaves. With fanout 8, smaller leaf drivers save about
       5.7 mW and the trunk 2 to 4 mW, less about 0.5 mW for slew and hold
       repair.
     - serious
     - The plan carries a power budget, and the goal is 50.0 mW, which the
       budget reaches with margin. Clock gating may take more where the
       power report gives its reason.
     - C sign-off goal power_mw, and the power split in C's run record.
   * - Q3
     - Leaf drivers sized against the 0.8 ns limit alone would miss
       sign-off's 150 ps clock-pin slew at the typical corner, the corner of
       the power figure (a sg13g2_buf_2 on about 118 fF rises in 0.25 ns
       there).
     - serious
     - Each driver of register clock pins takes the smallest size that meets
       150 ps at the typical corner.
     - C sign-off clocks (clock_slew_ps) and the clock-tree slew check on C.
   * - Q4
     - C can't replace B1 at the chip unchanged. The flow places the pins
       again after global placement, next to the placed logic, so they move,
       and a leaner tree changes the insertion delay by which the chip brings
       ``clk`` early (2.09 ns slow, 1.08 ns fast).
     - serious
     - C takes its pins from a file written from B1's database, its LEF pins
       are compared with B1's, and its insertion delay is held within 0.1 ns
       of B1's at both corners, or the integration notes give C's own
       figures and say that the chip re-times.
     - The LEF pin comparison and the insertion delay comparison in
       checks-c, the pin file check, and C's views.
   * - Q5
     - The east delay-line banks hang from the root net, so a faster register
       tree lowers their SRAM clock lead one for one, and u_pfb_bank3 leaves
       its window below a cut of about 0.46 ns. A trim only delays A_CLK and
       can't mend that.
     - medium
     - The clock-tree plan states a lower bound on the east registers'
       latency at both corners and keeps that delay in the east end of the
       tree.
     - The clock report's SRAM lead windows on C at both corners.


Review of the derivative D plan
-------------------------------

Derivative D puts stepping C's design into a slot of 2,400.00 x 684.18 um.
Its plan was reviewed against the requirements, C's limits and the released
project before it was built. The outline, core, utilization, macro
coordinates, channel widths, the room for 83 APB pins on the north-west edge
(322 Metal2 tracks in about 155 um) and the feed points were found correct.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first plan stacked u_context over u_symbol_buffer in R0, so the
       342 signal pins of u_context faced down into the stack gap while the
       modulator was planned above it. About 140 context signals and the
       symbol buffer's read data would have left the gap through the 40 um
       west passage (about 100 vertical tracks, shared with the 43 burst
       input wires) or past u_ifft_buf1's pins, and u_context overlapped
       u_ifft_buf1 by 368 um.
     - serious
     - The west stack stays A's. u_ifft_buf1 leaves the south row and stands
       under u_ifft_buf0 with its pins up, the butterfly in the gap between.
     - D's first placement and global route (runs D1 to D3: congestion,
       worst paths), D's floorplan check (make floorcheck-d).
   * - S2
     - B's spare grid cut to D's outline leaves the stack gaps and the east
       corner out of reach. Its line at y 117 falls inside the south-row
       macros and its last column stands 156 um from D's east core edge, so
       a register at u_pfb_bank3's pin edge is about 257 um from a spare,
       over the 225 um limit.
     - medium
     - D has its own grid, with columns within about 65 um of both short
       edges and points in both stack gaps.
     - The spare distance check on D (checks-d).
   * - S3
     - D moves up to 138 of its 177 pins and takes its own insertion delays,
       so the comparison of pins with B1, the pin file check against A's
       floorplan and the insertion comparison with B1 fail on D by design.
     - medium
     - D compares its west and east pins (layer, box, height) with B1's,
       its abstract with its own committed pin file and its views with its
       own insertion figures, each seen to fail once.
     - make pin-compare-d, pin-file-check-d and insertion-compare-d with
       their self-tests (checks-d).
   * - S4
     - The rule that A, B, B1 and C rebuild byte for byte had no proven
       reference for C, since the final DEF of the release run had not been
       set beside that of run G5.
     - medium
     - C's reference is the SHA-256 of each final DEF in the record of
       release 1.2, matched by a second clean-checkout build, and D's
       clean-checkout run compares all four.
     - The clean-checkout run of release 1.3 (make signoff compares the
       four DEFs with runs/release_1_2.sha256).
   * - S5
     - The requirements give the block a 4:1 outline at 54%, which stays
       binding for A to C. D is a derivative for another slot, 3.5:1 at
       about 60%, and its final utilization of about 66% (59% in C) is a
       congestion risk that only a run can show.
     - note
     - D's floorplan check and utilization figure are its own.
     - D's floorplan check and its first global route.

Review of D's first changed plan
--------------------------------

Run D1 put the IFFT control under u_ifft_buf1, away from its loads, so the
plan moved u_ifft_buf1 over the west stack (x 50.40 um). That plan was
reviewed against the requirements with run D2's placement, with a global
route of it and stepping C's placement beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - The west stack has no reachable spare. Its rows between the pin
       strips were 82% full when the spares were placed, so the points
       (69, 117), (243, 117) and (417, 117) got no cluster, and the line at
       y 362 falls 1 um inside u_ifft_buf1. 480 logic cells are more than
       225 um from a spare flip-flop, the worst 473 um
       (``u_modulator.u_context.rdata[12]`` at 164.6, 100.2).
     - serious
     - u_symbol_buffer moves east (S7), which opens the west end, and the
       spare lines move to 113 um steps from y 117, clear of u_ifft_buf1.
     - Run D5's spare report and the spare distance check on D.
   * - S7
     - The space under u_ifft_buf1 east of u_symbol_buffer (x 472 to 835)
       opens only to the east and holds ``u_ifft.use_skid``, the load's step
       counters and ``u_frame_seq.frame_odd``. 12 of the 28 failing
       endpoints start there and end above the buffer, the worst at
       -0.909 ns after 1,560 um of detour, and the remapper's clock-gate
       enables go round the buffer twice (+0.05 ns against +0.59 ns in C).
     - serious
     - u_ifft_buf1 back under u_ifft_buf0 and u_symbol_buffer under its east
       end (trial Vb), so that the only closed space is at the west end and
       opens north through the gap's west end.
     - Trials Va and Vb (Back end 14) and run D5's global route.
   * - S8
     - With 600 um of overlap the gap would need about 298 um for the
       butterfly and both interface strips, against 241.82 um. In D2 only
       383 of 1,373 IFFT flip-flops stand in the overlap, and 36 read bits of
       u_ifft_buf1 are captured more than 50 um from their pins (211 um at
       most).
     - medium
     - Resolved by S7's plan, in which the buffers overlap over their full
       784.48 um, for which the gap was sized.
     - The clock report's SRAM windows and sign-off slack on D.
   * - S9
     - The carrier sample file moved east (x 980 to 1,897) and the filter
       bank's write paths lost 0.3 to 1.0 ns of slack at ideal clocks, so
       that a 1.0 ns clock lead would break them.
     - medium
     - Follows from S7's plan, which frees the west end again. The clock
       report derives each bank's window from its own paths.
     - The clock report on D at both corners.
   * - S10
     - The pin file put clk at x 843.36 um, 525 um further from u_pfb_bank1
       and u_pfb_bank3 than in C, which hang from the root net, so their
       lead falls (0.82 ns for u_pfb_bank1 in run D4).
     - medium
     - clk alone at the east end of the south gap (x 1,436.64 um).
     - The tree stage's SRAM clock report of D5 (both banks on taps) and the
       clock report on D.
   * - S11
     - 36 of the 39 burst input pins face u_ifft_buf1's west end across the
       50 um west channel, whose 89 derated Metal4 tracks are 89% used at
       y 330.
     - medium
     - Resolved by S7's plan, in which u_ifft_buf1 starts at x 234.72 um.
       D4 routed with it in place without a violation.
     - Detailed route and DRC of D.
   * - S12
     - The floorplan's list of feed points gives a short VDD strap at x 19.7
       um all five heights, four of them off its metal.
     - medium
     - The configuration lists C's feed points inside D, not the
       floorplan's report.
     - Sign-off's IR check on D.
   * - S13
     - D's outline is 3.5:1 at 60.1%, not the 4:1 at 54% that the
       requirements set at RTL freeze.
     - note
     - D is a derivative for another slot, and the outline of A to C is
       unchanged (S5).
     - D's own floorplan check.
   * - S14
     - The floorplan check passed D2 with no miss, since it checks neither
       spare reach nor the overlap of the IFFT buffers.
     - note
     - Spare reach stays with the spare distance check on the routed
       database.
     - The spare distance check in make checks-d.

Review of D's second changed plan
---------------------------------

The plan that stands u_ifft_buf1 under u_ifft_buf0 again and u_symbol_buffer
under its east end (trial Vb) was reviewed against the requirements with
the trial's placement, and the review ran D's tree and global-route stages
on it, which gave run D5's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S15
     - The west end under u_ifft_buf1 opens north only west of x 229.7 um,
       but the placer fills its north-east corner, under the buffer's back
       edge (x 350 to 598, y 270 to 293), with ``u_frame_seq.frame_odd``
       (1,030 terminals), ``boot_count[0..5]``, ``u_remap.load_match[8]``
       and ``u_ifft.write_word_index[0]``. 77 nets have terminals on both
       sides of the buffer. ``u_ifft.buffer1_addr[5]`` is routed 922 um for
       168 um of HPWL and reads 1.81 ns of slew at the global route, and 42 of
       the 44 failing endpoints after the tree start at ``frame_odd``.
     - serious
     - A hard blockage over the corner, from 65 um east of u_ifft_buf1's
       west end to u_symbol_buffer and 58 um deep.
     - Run D7 (nets with terminals on both sides, global-route timing
       against C's G5).
   * - S16
     - Spare reach fails on the trial: 9 cells over 225 um, 8 of them in the
       south gap under u_symbol_buffer (worst 245.4 um at 811.9, 13.2),
       since (765, 117) had no room and (765, 230) and (939, 230) fall in
       u_symbol_buffer's keep-out.
     - medium
     - Spare lines from y 45 um in 113 um steps, which put points in the
       south gap at y 45.
     - The spare distance check on D.
   * - S17
     - Placement timing is judged with ideal clocks, so every delay-line
       input path gets its full SRAM lead only after the tree. After the
       global route of D5, ``add_bank`` to u_pfb_bank1's A_DIN[3] read
       -0.706 ns with a lead of 1.216 ns, above the flow's 1.2 ns target.
       The placement trial's worst path, into u_pfb_bank0's A_DIN[1], ran
       through 46 rebuffers that only the tree stage's removal took out.
     - medium
     - The leads stay the flow's and the clock report derives and judges
       each bank's window. The rebuffer chains were traced to their cause,
       and leaving the move out cost more than it saved (Back end 14).
     - The clock report on D at both corners, and sign-off.
   * - S18
     - u_context's read data is captured up to 189 um from its pins (13 of
       45 bits over 50 um) and u_symbol_buffer's up to 94 um, with read slack
       of +1.03 and +1.12 ns at ideal clocks.
     - note
     - Timing decides. The capture distance is not a rule of its own.
     - Sign-off setup on D.
   * - S19
     - The scan pins bunched at x 834.72 to 852.00, under u_symbol_buffer, so
       that scan outputs from the IFFT gap go round two macros.
     - note
     - The reset and test pins go east of u_symbol_buffer.
     - The scan shift check and the pin file check on D.
   * - S20
     - With ``clk`` at x 1,436 um, the register latency is 2.54 ns in the
       east and 2.85 ns in the west, above C's 2.13 ns, so the chip must
       re-time D.
     - note
     - D's insertion delays stand in the integration notes with the input
       hold values that follow.
     - make insertion-compare-d.
   * - S21
     - The documents still described D3's plan.
     - note
     - Lacewing-MCTX floorplan, Derivative D and Back end 14 rewritten for
       this plan.
     - This review.
