Lacewing-MCTX interface
=======================

This is what you see at the ports and registers of ``lacewing_mctx``. Times
are core clock edges numbered as in the specification (Lacewing-MCTX
specification, Edge numbering): edge 0 is the first edge after the core
reset synchronizer has released, and frame n starts at F(n) = 264 + 352 n.

Ports
-----

=================  ===  =====  =========  ================================================
port               dir  width  clock      function
=================  ===  =====  =========  ================================================
clk                in   1      core_clk   core clock, 140.8 MHz (25 MHz in shift)
rst_n              in   1      async      core reset, active low, at least 80 ns
bst_valid          in   1      core_clk   burst word valid
bst_ready          out  1      core_clk   burst word accepted at an edge with bst_valid
bst_carrier        in   4      core_clk   carrier of the burst word
bst_data           in   32     core_clk   burst bits, bit k mod 32 of word k div 32
bst_strobe         in   1      core_clk   timeslot strobe from the frame timer, one cycle
iq_valid           out  1      core_clk   output sample valid, one cycle in 11
iq_i               out  16     core_clk   output I, signed
iq_q               out  16     core_clk   output Q, signed
pclk               in   1      apb_clk    APB clock, 50 MHz (25 MHz in shift)
presetn            in   1      async      APB reset, active low, at least 3 pclk cycles
apb_psel           in   1      apb_clk    APB select
apb_penable        in   1      apb_clk    APB enable
apb_pwrite         in   1      apb_clk    APB direction, 1 for write
apb_paddr          in   12     apb_clk    APB byte address
apb_pwdata         in   32     apb_clk    APB write data
apb_prdata         out  32     apb_clk    APB read data
apb_pready         out  1      apb_clk    APB ready
apb_pslverr        out  1      apb_clk    APB error
test_mode          in   1      static     test mode, 0 in use
scan_en            in   1      static     scan shift enable, 0 in use
scan_in            in   9      scan       scan chain inputs, chains 0 to 7 core, 8 APB
scan_out           out  9      scan       scan chain outputs
=================  ===  =====  =========  ================================================

The burst input is on the west edge, the output on the east edge, the APB on
the north edge, and clk, rst_n and the test ports on the south edge.

Registers
---------

Every register is 32 bits wide and word aligned. Unused bits read 0 and
ignore writes. A write to a read-only register or bit is ignored and
completes without PSLVERR. An address whose bits 1:0 are not 0 completes with
PSLVERR and no effect. While the core is not running (in reset or in the clear
pass, edges 0 to 263), every access completes with PSLVERR, so STATUS bit 3
reads as 1 whenever it can be read. An address that is not listed completes with PSLVERR and no
effect. apb_prdata is 0 in every pclk cycle except the one in which a read
completes without PSLVERR.

==============  ======  ===========  ==========================================
address         access  reset        register
==============  ======  ===========  ==========================================
0x000           RO      0x4d435458   ID
0x004           RO/W1C  0            STATUS
0x008           RW      0            CARRIER_EN, bit c enables carrier c
0x00c           RW      0x1000       OUT_GAIN, bits 15:0, unsigned Q4.12
0x100 + 16 c    RW      kept         CFG_LO of carrier c, bank 0: {gain, offset}
0x104 + 16 c    RW      kept         CFG_HI of carrier c, bank 0: bin in bits 5:0
0x108 + 16 c    RW      kept         CFG_LO of carrier c, bank 1
0x10c + 16 c    RW      kept         CFG_HI of carrier c, bank 1
0x400 + 4 w     RW      kept         COEF word w (0 to 159)
==============  ======  ===========  ==========================================

STATUS bits:

===  ======  ==================================================================
bit  access  meaning
===  ======  ==================================================================
0    RO      bank in force for the modulator, changes at F(m_b) - 416
1    RO      write window closed (between a taken strobe and the window opening)
2    W1C     a strobe was not taken (sticky, set at t_s + 1)
3    RO      the core is out of reset and the clear pass has ended
4    W1C     a burst word was dropped (sticky, stepping B1; reads 0 in A and B)
===  ======  ==================================================================

COEF word 5 g + j holds h[128 j + g] in bits 15:0 and h[128 j + 64 + g] in
bits 31:16 (the specification, Coefficients).

Configuration fields: offset is a signed phase step per frame in units of
2 pi/65536, gain is unsigned with 65536 as 1.0, and bin is the IFFT bin.

Starting up
-----------

After power-up the configuration memory and the symbol buffer hold no
defined values. To reach a defined state, write configuration bank 1 of every
carrier, strobe, write bank 0 and all coefficient words, and then reset the
core with rst_n. Configuration and coefficients survive that reset, the
carrier state is cleared, and you can then write CARRIER_EN and strobe to
start the first timeslot. The modulator reads the old symbol half for up to two
frames after a strobe, and those frames reach the output, so give that half
defined bits first: send the carrier's burst, strobe with the carrier still
disabled, send the next burst, and then write CARRIER_EN and strobe.

Burst input
-----------

A word is accepted at an edge where bst_valid and bst_ready are both high.
bst_valid may fall, and bst_carrier and bst_data may change, until the word
is accepted. Only the values at the accepting edge count.
bst_ready is low in the cycle after each accepted word and stays low until
the word is written into the symbol buffer, at one of the write edges e with
(e - F(0)) mod 11 = 5. A carrier takes five words for each timeslot. Its
sixth word waits, with bst_ready low, until the write window opens after the
next taken strobe, and then becomes word 0 of the following timeslot. Words
that arrive while the window is closed wait in the same way. bst_ready is low
while the core is in reset and until F(0).

The last word of a timeslot must be accepted at least 12 cycles before the
strobe. A word accepted later can miss the last write edge before the window
closes, becomes word 0 of the following timeslot, and every later burst of
that carrier then lands one word late. One holding register serves all
carriers, so while a sixth word of one carrier waits for the window, no other
carrier's word is accepted either, for up to the rest of the timeslot.

Stepping B1 drops these words instead of shifting them. A word held for the
timeslot in progress is dropped at the first edge where it can't be written
into it: a sixth or later word of its carrier at the edge after acceptance,
and a word not yet written at the edge after a taken strobe (t_s + 1). A word
accepted at t_s still belongs to the timeslot in progress, so in B1 the first
word of a timeslot must be accepted at t_s + 1 or later. bst_ready is high
again from the edge after the drop, and STATUS bit 4 is set. The bit does not
say which carrier lost a word. A word accepted while the window is closed
still waits and belongs to the next timeslot. In B1 one extra or late word is
therefore lost alone, and the other carriers wait only until the edge after
the drop. The specification, Late and extra burst words in stepping B1, gives
the exact rule.

Timeslots and hops
------------------

A taken strobe swaps the configuration bank and latches CARRIER_EN into the
enables in force. The map's bank and the enables change for IFFT load steps
registered at t_s + 4 and later, and the modulator starts the new timeslot at
the boundary frame m_b (F(m_b) >= t_s + 448). The specification gives the
exact rules.

Where requests meet
-------------------

A transfer acts at one core edge between the end of its setup phase and
PREADY, which comes within 12 pclk cycles of the setup phase.

================================  ===============================================================
case                              outcome
================================  ===============================================================
strobe during the IFFT load       bins loaded at edges from t_s + 4 use the new map and enables,
                                  earlier ones the old, so a carrier can appear in its old bin,
                                  its new bin, both or neither in that frame
strobe during a carrier's pass    no effect on the pass; the timeslot starts at m_b
two strobes within one window     the second is not taken and sets STATUS bit 2
strobe before F(0)                not taken, sets STATUS bit 2
missed strobe and STATUS write    the bit stays set
of bit 2 at one core edge
missed strobe and STATUS read at  the read returns bit 2 as it was before
one core edge
several carriers on one bin       exact sum of all enabled carriers, then saturated once to 16 bits
APB write to the bank in force    PSLVERR, no effect
CFG write while the window is     PSLVERR, no effect
closed
APB config read                   always allowed, returns the memory word
APB and datapath on the context   the datapath has fixed cycles; APB waits for a free cycle
or coefficient memory
coefficient write while running   takes effect from the next read of that word; which output
                                  sample first uses it is not specified
CARRIER_EN write and strobe       a write that completes before the strobe is loaded at it, one
                                  whose setup phase starts after it at the next strobe, and one
                                  in progress at the strobe at either
OUT_GAIN write                    takes effect within 16 cycles after PREADY; which sample first
                                  uses it is not specified
burst word and modulator read     burst writes use their own edges, so they never meet
short burst                       the missing words keep their old contents
long burst                        A and B: the sixth word waits for the next timeslot (see above);
                                  B1: the sixth word is dropped and sets STATUS bit 4
late last word (B1)               a word still held at t_s + 1 is dropped and sets STATUS bit 4
word waiting when the window      it belongs to the new timeslot and is judged by the new counts
opens (B1)                        from the edge after W, never by the old ones
burst drop and STATUS write of    the drop wins and bit 4 stays set; the core edge of the write is
bit 4 at one edge (B1)            set by the APB crossing, so from the ports a drop after that edge
                                  reads back as 1
burst drop and STATUS read at     the read returns bit 4 as it was before the drop, the next read
one core edge (B1)                returns 1
strobe taken at W with a word     the word keeps waiting for the window after that
waiting (B1)
first word of a timeslot at t_s   dropped at t_s + 1 as a late word
(B1)
missing burst                     the carrier sends the old contents of its half
bits past 159                     read as 0
================================  ===============================================================

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - outcome
   * - rst_n alone
     - bst_ready and iq_valid are low. Carrier enables are 0 and bank 0 is in
       force. The clear pass zeroes the delay lines, IFFT buffers, sample file
       and carrier state. Burst bits, configuration, map and coefficients are
       kept. Every APB transfer completes with PSLVERR and no effect until the
       core is running. The first iq_valid is at F(0) + K_OUT.
   * - transfer in flight when rst_n falls
     - It completes with PSLVERR, unless apb_pready is already high, in which
       case it ends with the response it has. A memory write may already have
       taken effect.
   * - presetn alone
     - The datapath runs on. The core-side registers are kept. The APB side
       starts no new request until the acknowledge is low. A transfer that it
       cuts off is done whole or not at all.
   * - both
     - As both above.

rst_n must be low for at least 80 ns and presetn for at least 3 pclk cycles.
pclk can stop between transfers. A transfer whose setup phase starts before the
second rising edge of pclk after rst_n rises completes with PSLVERR and no
effect.
No port accepts a transfer while the logic behind it is in reset: bst_ready
is low, and APB transfers end with PSLVERR while the core is in reset. While
presetn is low, apb_pready is low.
