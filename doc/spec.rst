Lacewing-MCTX specification
===========================

Lacewing-MCTX is the transmit channelizer of the base-station front end. It
takes burst bits for up to 16 GSM carriers, modulates each carrier with GMSK,
places the carriers in 200 kHz bins of a 64-point IFFT and synthesizes one
12.8 Msps complex stream with a 2x oversampled polyphase filter bank. The
chip carries two instances of this one hardened block, one for each transmit
antenna. The block is built in IHP SG13G2 and closed at the slow corner
(1.08 V, 125 C) at a clock period of 7.10 ns.

This document is the plan that the RTL, the reference model and the flow are
built from. The ports, the register map and everything that you can observe
at them are given in the interface specification (Lacewing-MCTX interface).
The numbers in this document are binding for the RTL and the model unless a
paragraph says that a choice is free.

Rates and the frame
-------------------

The core clock runs at 140.8 MHz, which is 11 cycles for each output sample.
One IFFT frame makes 32 output samples, so a frame is 352 cycles and the frame
rate is 400 kHz. The frame rate is the branch rate of every carrier. A GSM
symbol lasts 33792/65 cycles (270.833 ksym/s), so a carrier advances 65/96 of
a symbol in each frame. A timeslot is 156.25 symbols, about 81,231 cycles. It
starts at a strobe that can fall in any cycle of a frame.

Edge numbering
~~~~~~~~~~~~~~

Every time in this document is a rising edge of ``clk``. Edge 0 is the first
edge at which core registers can leave their reset state. If ``rst_n`` is
first sampled high at edge E by the first stage of the reset synchronizer,
edge 0 is edge E+2. An input is seen at edge e when it is high at the input
port at edge e. An output is at edge e when the register that drives it loads
at e, so a receiver sees it at edge e + 1.

Frame n starts at edge F(n) = 264 + 352 n. Frame cycle c of frame n is edge
F(n) + c. Slot s (0 to 31) of a frame covers frame cycles 11 s to 11 s + 10,
and slot cycle 0 is the first of these. The frame sequencer is free-running
from F(0) on. Edges 0 to 263 are the clear pass.

The pipeline is three frames deep:

===============  =======================================================
frame n          work
===============  =======================================================
modulator        carrier samples of sample frame n+1 (and n+2, see below)
IFFT             loads sample frame n, transforms it, keeps the result
filter bank      consumes the IFFT result of frame n-1
===============  =======================================================

Sample frame n is the carrier sample that belongs to the instant F(n). Its
samples are held in bank n mod 2 of the carrier sample file.

Burst input and symbol buffer
-----------------------------

Burst bits arrive as 32-bit words on a valid and ready stream tagged with the
carrier number. A timeslot of one carrier is five words (160 bits). Bit k of
the timeslot is bit k mod 32 of word k div 32. The words of a carrier must be
sent in timeslot order.

The symbol buffer (``u_symbol_buffer``, 256 x 32) has two halves of 128 words.
Word address is {half, carrier[3:0], word[2:0]}. Words 5 to 7 of each carrier
are never written. The modulator reads the half in force; the burst input
writes the other half.

bst_ready is a register. It is low while the core is in reset and until edge
F(0), so the first word can be accepted at edge F(0) + 1. A word is accepted at an edge where bst_valid and bst_ready are both
high, and it is then held in a one-word holding register, with bst_ready low,
until it is written. A held word for carrier c is written at the first write
edge e after its acceptance where

* e - F(0) is a multiple of 11 plus 5 (one write chance in each slot),
* the write window is open (see the timeslot boundary), and
* fewer than five words of carrier c have been written since the window last
  opened.

It goes to word wcnt(c) of the write half, and wcnt(c) increments. bst_ready
is high again from the edge after the write. A sixth word of one carrier
therefore waits, with bst_ready low, until the window opens for the next
timeslot, and it then becomes word 0 of that timeslot. Words that a carrier
did not receive keep their old contents.

Timeslot boundary and the write window
--------------------------------------

``bst_strobe`` is sampled by a port register. A strobe seen at edge t_s is
taken when t_s >= F(0) and the write window is open at edge t_s + 1. A strobe that is
not taken has no effect at all, apart from a sticky status bit.

A taken strobe does three things.

1. The carrier-to-bin map and the carrier enables in force change for the IFFT
   load steps registered at edges t_s + 4 and later (see the remapper).
2. The write window closes from edge t_s + 1.
3. It sets the boundary frame m_b, the first frame with F(m_b) >= t_s + 448,
   and delta = F(m_b) - t_s - 448 (0 to 351).

The modulator sweep of sample frame m_b is the boundary sweep. In it, every
carrier starts the new timeslot at bit 0 with its resampler phase at 65 delta,
reads the other half of the symbol buffer and uses the other configuration
bank. Symbol 0 of the new timeslot starts 448 cycles after the strobe and is first
sampled at F(m_b), delta cycles later. The 448 cycles are one frame plus the
time that the modulator needs to see the strobe before the boundary sweep
starts at F(m_b) - 416.

The write window opens again at edge W = F(m_b) - 64, which is after the last
pass of the boundary sweep. At W, every wcnt(c) returns to 0 and the write half
becomes the half that the modulator has just left. While the window is closed,
configuration writes end with PSLVERR and no effect, burst words wait in the
holding register, and strobes are not taken.

Late and extra burst words in stepping B1
-----------------------------------------

Steppings A and B write every accepted word. A sixth word of a carrier, or a
last word that misses its write edge before the window closes, therefore
becomes word 0 of the following timeslot and shifts every later burst of that
carrier by one word, and while it waits no other carrier's word is accepted.
Stepping B1 drops such a word instead.

In B1 every held word belongs to one timeslot:

* a word accepted at an edge where the write window is open, from W up to
  and including t_s, belongs to the timeslot in progress;
* a word accepted while the window is closed, from t_s + 1 up to the next W,
  waits and belongs to the timeslot whose window opens next. It joins that
  timeslot at W, unless a strobe is taken at W itself and closes the window
  again, in which case it keeps waiting for the window after that.

A held word of the timeslot in progress is dropped at the first edge where

* wcnt(c) of its carrier is 5 or more (a sixth or later word), or
* the write window is closed.

A sixth word is thus dropped at the edge after its acceptance, and a word that
is still held when a strobe is taken is dropped at edge t_s + 1. A word that
joined at W is judged from W + 1, with the counts of the new timeslot, never
with those of the old timeslot that are still in place at W itself. A word
accepted at t_s - 11 or earlier always meets a write edge while the window is
open. A word accepted from t_s - 10 to t_s is written only when a write edge
falls at or before t_s, so the first word of a timeslot must be accepted at
t_s + 1 or later.

A dropped word is not written and no count changes. The holding register is
empty from the drop edge, bst_ready is high again from the edge after it, as
after a write, and STATUS bit 4 is set (sticky, cleared by writing 1). A drop
and a clear of the bit at the same core edge leave the bit set, and a STATUS
read whose core edge is the drop edge returns the bit as it was before that
edge. The bit reads as 0 in steppings A and B. It names neither the carrier
nor the timeslot, so software that needs to know polls it once per timeslot.

Traffic without extra or late words, that is at most five words of each
carrier in a timeslot, each accepted between t_s + 1 of the strobe that opens
the timeslot and t_s - 12 of the strobe that ends it, gives the same writes,
the same bst_ready and the same output samples in all three steppings.

GMSK modulator
--------------

The modulator is one engine that is shared by all carriers. It makes one
sample of each carrier in each frame, and it spends 22 cycles on a carrier.
The sweep of sample frame k starts at edge F(k) - 416. Carrier c's pass starts
at F(k) - 416 + 22 c and writes the sample into bank k mod 2 of the carrier
sample file before F(k). The first sweep after reset is that of sample frame
2; samples of frames 0 and 1 are the zeros of the clear pass.

Carrier state
~~~~~~~~~~~~~

Each carrier keeps, in word 0 of its context memory entry:

============  ======  ==========================================================
field         width   meaning
============  ======  ==========================================================
k             8       symbol index in the timeslot, saturating at 255
frac          16      resampler phase in units of 1/33792 symbol (0 to 33791)
base          2       accumulated phase of symbols up to k-3, in units of pi/2
d1, d2        1, 1    differential symbols d(k-1), d(k-2)
bprev         1       burst bit b(k-1)
phase_off     16      accumulated offset phase, in units of 2 pi / 65536
============  ======  ==========================================================

The clear pass sets k = 0, frac = 0, base = 0, d1 = d2 = 0, bprev = 1 and
phase_off = 0. The boundary sweep sets the same values except phase_off,
which runs on, and frac, which becomes 65 delta. The encoding in the word is
free.

Configuration
~~~~~~~~~~~~~

Each carrier has two configuration banks with three fields.

=========  ======  =============================================================
field      width   meaning
=========  ======  =============================================================
offset     16      signed phase increment for each frame, in units of 2 pi/65536
gain       16      unsigned carrier gain, 65536 is 1.0
bin        6       IFFT bin, 0 to 63, of 200 kHz each; bins 32 to 63 are negative
=========  ======  =============================================================

Reset makes bank 0 the bank in force for the modulator and for the map. Each
boundary sweep changes the modulator's bank, and each taken strobe changes the
map's bank at t_s + 4. While the write window is open both are the same bank.

One pass
~~~~~~~~

With the state and configuration of carrier c read, one pass computes the
following, with integer arithmetic throughout. rnd() is not used; every
rounding is written as an add and an arithmetic right shift.

1. On the boundary sweep, reset the state as above.
2. Read burst bit b = bit (k mod 32) of symbol buffer word (half, c, k div 32),
   or b = 0 if k >= 160. The differential symbol is d = b xor bprev.
3. Look up g = G[4 d + 2 d1 + d2][floor(frac / 528)] in the Gaussian phase
   table.
4. Form the phase p16 = (16384 base + g + phase_off) mod 65536 and the table
   index p = p16 div 64 (10 bits).
5. Look up s = SIN(p) and co = SIN((p + 256) mod 1024).
6. I = (co * gain + 32768) >> 16 and Q = (s * gain + 32768) >> 16. Write {Q, I}
   to entry c of sample file bank k_frame mod 2.
7. Update phase_off by offset (mod 65536) and frac by 22880. If frac reaches
   33792, subtract 33792, add +1 (d2 = 0) or -1 (d2 = 1) to base (mod 4),
   shift d2 = d1 and d1 = d, set bprev = b and k = min(k + 1, 255).

Tables
~~~~~~

The Gaussian phase table G has 8 x 64 signed entries. For the row r = 4 d0 +
2 d1 + d2 and column f,

    G[r][f] = floor(32768 * (a0 q(x) + a1 q(x + 1) + a2 q(x + 2)) + 0.5)

with a_i = 1 - 2 d_i and x = (f + 0.5)/64. q(t) is the integral from 0 to t of
the GSM frequency pulse with BT = 0.3 (TS 45.004), truncated to 3 symbols,
shifted to start at 0 and scaled so that q(3) = 1/2. The values lie within
+-32641 and are held in 17 bits.

The sine table has 256 entries S[i] = floor(32767 sin(2 pi (i + 0.5)/1024) + 0.5).
SIN(p) for the 10-bit p with quadrant p div 256 and index j = p mod 256 is
S[j], S[255 - j], -S[j] and -S[255 - j] for quadrants 0 to 3.

The model writes both tables, and the twiddle table of the IFFT, as
SystemVerilog functions under rtl/. Those files are generated and say so.

Carrier sample file
-------------------

The file holds two banks of 16 complex samples in registers (1,024 bits),
selected by frame parity. The modulator writes one entry every 22 cycles all
frame long into bank k mod 2 while the IFFT load reads all 16 entries of the
other bank at once. The clear pass zeroes both banks.

Hop remapper and IFFT load
--------------------------

The remapper keeps the carrier-to-bin map of both banks and the carrier
enables in force in registers. APB writes of a bin field go to the context
memory and to the map register of that bank. A taken strobe seen at t_s
toggles the bank select through a port register (t_s), the swap register
(t_s + 1) and two levels of replicated select registers (t_s + 2, t_s + 3),
each copy driving at most 8 loads. The remapper keeps a set of enables for
each bank. At t_s + 1 CARRIER_EN is loaded into the set of the incoming bank,
which comes into force with the select.

The IFFT load of frame n has 64 steps. Step i handles bin
bin(i) = i div 2 + 32 (i mod 2), so that steps 2j and 2j+1 fill IFFT input
word j with bins j and j + 32. The match of step i is registered at edge
F(n) + L(i), L(i) = 1 + i + floor(i / 10), which skips slot cycle 0. It uses
the map bank and enables in force at that edge, which are the new ones exactly
when F(n) + L(i) >= t_s + 4. The bin's input sample is

    X = sat16(sgn * sum of the samples of sample frame n of every enabled
    carrier mapped to bin(i))

with the exact sum over any number of carriers (at most 16, so 21 bits hold
it), sgn = -1 when both bin(i) and n are odd and +1 otherwise, and sat16
clamping to -32768 to 32767. I and Q are formed alike. A bin with no carrier
is 0. The negation cancels the factor (-1)^(k m) of a hop of half the
transform length. Without it an odd bin moves by 200 kHz onto the
prototype's passband edge, where a tone at the bin centre loses 5 dB.

IFFT
----

The IFFT is a constant-geometry radix-2 transform with one butterfly a cycle.
Buffer words hold two complex samples as {x1_q, x1_i, x0_q, x0_i}, 16 bits
each. Each buffer has two frame slots of 32 words; the slot is the upper
address bit. Butterfly j (0 to 31) of stage s (0 to 5) reads word j, which
holds a = v[j] and b = v[j + 32], and forms

    y[2j]     = ((a + b) >> 1)
    y[2j + 1] = sat16((d * W(e) + 16384) >> 15),  d = a - b

per component, where the complex product uses W(e) = (wr, wi), wr =
floor(16384 cos(2 pi e/64) + 0.5), wi = floor(16384 sin(2 pi e/64) + 0.5), and
e = (j >> s) << s. The real part is dr wr - di wi and the imaginary part
dr wi + di wr, both exact before the shift. The transform is an inverse DFT
scaled by 1/64, X[p] = (1/64) sum_k x[k] exp(+j 2 pi k p/64), up to rounding.

Stages 0 to 4 issue butterflies in the order 0, 16, 1, 17, ..., 15, 31. After
butterflies j and j + 16, words 2j and 2j + 1 of the next stage are complete:
word 2j = (y[2j], y[2j + 32]) and word 2j + 1 = (y[2j + 1], y[2j + 33]). Stage 5
issues 0, 31, 1, 30, ..., 15, 16. Its butterfly j makes the output points
P = bitrev5(j) and P + 32, and the pair j, 31 - j completes the output words
P and 31 - P, where output word p holds x0 = X[p] and x1 = X[63 - p].

Stages alternate buffers. The load writes buffer 0, stage 0 reads buffer 0 and
writes buffer 1, and so on, so that the result of stage 5 lands in buffer 0 in
slot n mod 2. The filter bank reads that slot through frame n + 1, one word in
each slot, at slot cycle 0, and the IFFT stalls there. The other slot takes
frame n + 1.

Polyphase synthesis filter bank
-------------------------------

The prototype h[0..639] is a symmetric low-pass filter (h[n] = h[639 - n]) in
signed Q1.15, designed by the model for a 200 kHz bin at 12.8 Msps with its
passband to 90 kHz and its stopband from 310 kHz. With a hop of 32 and 64
points, point p of IFFT frame m contributes h[64 t + p] x_m[p] to output
sample 32 m + 64 t + p, t = 0 to 9. So output sample N = 32 m + q (q = 0 to 31)
is

    y[N] = sum over t of h[64 t + q] x_{m-2t}[q] + h[64 t + q + 32] x_{m-2t-1}[q + 32]

Partial sums
~~~~~~~~~~~~

The filter bank keeps one partial sum for each future output sample that has
started, 640 of them. A sum starts with the product of point q + 32 of frame
m - 19 and is then touched once in every frame, alternating the points
q + 32 and q, in time order. Each touch adds the rounded product

    prod = (x * h + 16384) >> 15

to I and Q separately and saturates to 16 bits. A new sum starts from its
first product without a read. The touch by point q of frame m completes the
sum; it is output sample q of filter frame m + 1 and is not written back.

Lanes and slots
~~~~~~~~~~~~~~~

In filter frame m + 1 the bank works on IFFT frame m, one point pair (g,
63 - g) in each slot g. Both lanes use the same coefficient in every cycle:
at tap position t of the low point g, the lane with point g does tap t
(coefficient h[64 t + g]) and the lane with point 63 - g does its tap 9 - t,
which has the same coefficient because the prototype is symmetric. The north
lane takes the low point when m is even, and the south lane when m is odd.
The north lane then only ever touches sums of even m, and the south lane sums
of odd m.

A sum of output frame M and position q lives in its lane at u = (M div 2)
mod 10, in the lane's bank u mod 2 (north: ``u_pfb_bank0`` and ``u_pfb_bank1``,
south: ``u_pfb_bank2`` and ``u_pfb_bank3``) at address 32 (u div 2) + q. It
stays there for its life (in place).

Each touch is a read at the macro at edge R, the add in the next cycle and the
write at the macro at R + 2 (write-back latency 2). A slot has 10 MACs in 11
cycles. MAC p (0 to 9) of slot g in filter frame m reads at R = F(m) + 11 g +
4 + p in odd slots and one edge later in even slots. The offset of 4 leaves
time for the IFFT word, read at slot cycle 0, and its products. Shifting every
slot by the same offset keeps the schedule free of meetings. In even slots the idle cycle is the first, in odd slots the last. The
low point's taps are issued in the order 0, 1, 3, 2, 4, 5, 7, 6, 8, 9 when
a(m) xor (g mod 2) is 0 and 1, 0, 2, 3, 5, 4, 6, 7, 9, 8 otherwise, where a(m)
is (m div 2) mod 2 for even m and ((m + 1) div 2 + 1) mod 2 for odd m. With
these choices the banks see at most one access in any cycle; the model proves
this over 80 frames for both lanes (make model).

Coefficients
~~~~~~~~~~~~

``u_pfb_coef`` holds the 320 coefficients h[64 t + g], t = 0 to 9, g = 0 to 31.
Word 5 g + j (j = 0 to 4) holds h[64 (2j) + g] in bits 15:0 and
h[64 (2j + 1) + g] in bits 31:16, the pair that one slot uses in two
consecutive MACs. Coefficients survive a core reset.

Output stage
------------

The completed sums come out at different positions of their slots, because
the lane that holds the low point and the position of tap 0 change. The
output stage re-times them so that output sample q of filter frame m leaves at
edge F(m) + 11 q + K_OUT, with iq_valid high for that one cycle, and applies
the output gain:

    iq = sat16((y * OUT_GAIN + 2048) >> 12)

for I and Q, with OUT_GAIN unsigned Q4.12 (4096 is 1.0). K_OUT is a constant
of the RTL, given in the table of constants. iq_valid is high in exactly one
cycle of every 11 from edge F(0) + K_OUT on, and iq_i and iq_q hold their
values between samples.

The strobe-to-output latency of a timeslot is constant: its first symbol is
sampled at F(m_b), which is t_s + 448 + delta, and it reaches the output
through the IFFT (frame m_b), the filter bank (frame m_b + 1) and the
prototype's group delay of 319.5 samples.

Resets, clear pass and first output
-----------------------------------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and released
through two-flop synchronizers in their own domains, which test_mode
bypasses. rst_n must stay low for at least 80 ns (4 APB cycles), so that the
APB side has seen it and dropped its request before the core leaves reset.
The SRAM write data is driven only from registers without reset, so every
macro input moves at clock edges alone.
presetn must stay low for at least 3 APB cycles.

After a core reset the clear pass (edges 0 to 263) zeroes the four delay-line
banks, both IFFT buffers, the carrier sample file and the carrier state of the
context memory. Burst bits, carrier configuration, the map registers and
coefficients are kept. Every carrier's enable is 0, bank 0 is in force for the map and the
modulator, the modulator reads symbol half 0 and bursts go to half 1. Every
wcnt(c) is 0, the write window is open and the holding register is empty, so
a word held when rst_n asserts is lost, and a word written at an edge before
rst_n falls is kept. Software writes both configuration
banks before it enables a carrier.

After power-up the configuration memory holds no defined values, and
phase_off accumulates the offset of bank 0 from the first sweep on. To start
from a defined state, write bank 1, strobe, write bank 0 and the
coefficients, then reset the core before you enable a carrier. The
first iq_valid after reset is at edge F(0) + K_OUT, and it carries 0.

The registers that drive an SRAM's inputs have no asynchronous reset. Their
enables are cleared at the next edge while the core is in reset. An SRAM's
pins then change only at clock edges, so an asynchronous reset can't
violate the macro's hold time and corrupt the contents that the clear pass
keeps.

APB and the clock crossing
--------------------------

The APB slave (``mctx_apb``) runs on ``pclk``. Each transfer crosses to the core
through a four-phase request and acknowledge, each synchronized by two flops.
Address, data and direction are held in registers without reset while the
request is up. The core side (``mctx_regs``) performs the access, then raises
the acknowledge with the read data and the error flag. The APB side completes
the transfer with PREADY when it sees the acknowledge, drops the request, and
starts no new request until it sees the acknowledge low. A transfer acts at
one core edge between the end of its setup phase and PREADY, which comes
within 12 pclk cycles of the setup phase.

The core's reset state is synchronized into the APB domain. While the core is
in reset, every transfer completes with PSLVERR and no effect. A transfer
that is open when rst_n asserts completes with PSLVERR, unless apb_pready is
already high, in which case it ends with the response it has. A memory write
may already have taken effect. An APB reset alone leaves the datapath
running on its current configuration.

Unit interfaces
---------------

The units meet in ``lacewing_mctx``. "X before edge e" is the value of X in the
cycle that ends with edge e, which is what logic registered at e sees. Every
unit gets the synchronized core reset.

========================  ======================================================
signal                    timing
========================  ======================================================
running                   1 before every edge from F(0) on
clear_active, clear_addr  1 and a before edge a, a = 0 to 255; units issue their
                          clearing writes from these
frame_cycle, frame_odd    c and n mod 2 before edge F(n) + c; 0 before F(0)
strobe_take               1 before edge t_s + 1 when the strobe seen at t_s is
                          taken; the swap register toggles at that edge
strobe_dropped            1 before edge t_s + 1 when it is not taken
window_closed             1 before edges t_s + 1 to W - 1
window_open_pulse         1 before edge W
sweep_start               1 before edge F(k) - 416 (frame cycle 288 of frame
                          k - 2) for every sample frame k >= 2
sweep_boundary            1 with sweep_start when k = m_b, with start_frac = 65 delta
ts_bank                   bank in force for the sweep, new before F(m_b) - 416
load_bin_valid, load_bin  bin(i) before edge F(n) + L(i)
load_match                registered at that edge, bit c for an enabled carrier
                          on that bin in the map in force
sample_rd_bank/data       bank n mod 2, all 16 entries, entry c in bits 32c+31:32c
sample_wr_*               entry written at the edge
sym_rd_*, pfb_rd_*        memory read ports: request before edge e, data after
                          edge e + 2
pfb_rd_req                before edges with frame_cycle mod 11 = 0 only; reads
                          IFFT slot (n - 1) mod 2, where the IFFT stalls
burst writes              before edges with frame_cycle mod 11 = 5 only; the
                          modulator's symbol reads avoid those edges
ctx_apb_*, coef_apb_*     request held until gnt; gnt is 1 before the edge that
                          registers it into the wrapper; rvalid 1 before the third
                          edge after that, with rdata
bin_wr_*                  map register written at the edge, when the
                          configuration write is granted
xfer_req and its data     APB clock domain, stable while xfer_req is 1; the core
                          synchronizes xfer_req
xfer_ack, rdata, err      core clock domain, stable while xfer_ack is 1
sum_valid and its data    completed sum q of the filter frame, at any position of
                          its slot; the output stage re-times it
========================  ======================================================


Memories
--------

All nine memories are single-port IHP macros behind the wrappers
``mctx_sram_256x32`` and ``mctx_sram_64x64``. A wrapper registers the enable,
write enable, address and bit mask (request in cycle t, macro access at edge
t + 2), passes the write data straight to the macro (so data for a write
requested in cycle t is presented in cycle t + 1), and captures the read data
in a register at edge t + 3. It ties A_DLY to 1 and the BIST inputs to 0, and
holds the memory enable low in test mode.

================  ====================  =======================================
instance          macro                 accesses in a frame
================  ====================  =======================================
u_symbol_buffer   256x32                16 reads, under 1 write on average
u_context         64x64                 48 (2 reads and 1 write a carrier), APB
u_ifft_buf0       64x64                 256
u_ifft_buf1       64x64                 192
u_pfb_bank0..3    256x32                about 288 each
u_pfb_coef        256x32                160, APB
================  ====================  =======================================

The context entry of carrier c is words 4 c to 4 c + 3: word 0 is the state,
words 1 and 2 are configuration banks 0 and 1 ({bin, gain, offset} in bits
37:32, 31:16 and 15:0), word 3 is unused. APB accesses to the context and
coefficient memories use the cycles that the datapath leaves free.

Clocks, modes and scan
----------------------

==========  ======  ======================================  ==================
clock       port    period                                  domain
==========  ======  ======================================  ==================
core_clk    clk     7.10 ns (40 ns in shift)                all but the APB slave
apb_clk     pclk    20 ns (40 ns in shift), asynchronous    APB slave
==========  ======  ======================================  ==================

The modes are func (scan_en and test_mode at 0) and shift (both at 1, 25 MHz
scan clocks on both clock ports). Every flop is a scan flop, stitched by
placement into 8 core chains and 1 APB chain on scan_in[8:0] and
scan_out[8:0]. The scan ports stand in the RTL with scan_out tied low and are
rewired by the flow. Clock gates are sg13g2_slgcp_1 behind ``mctx_clock_gate``,
with the test enable on scan_en, on the register banks that APB writes, the
carrier sample file and the IFFT datapath.

Size and floorplan
------------------

The RTL is frozen. It passed the full sign-off of stepping A unchanged, and a
later change needs a reason from a report, a review or a failing test.

The sizing parameter is the number of MAC lanes. The four single-port
delay-line banks allow four accesses a cycle, which is exactly what two lanes
of read-modify-write partial sums need, so the memory set fixes the lanes at 2
and the taps at 10. The first synthesis of the full RTL gave 28,355 logic
cells (without ABC buffers and ties) with 3,788 flip-flops, 11% under the
planned 32,000. The multipliers of the IFFT butterfly and the two MAC lanes
are most of the logic, and the carrier sample file is the largest register
bank.

The outline follows from that netlist: a 4:1 core of 2,647.2 x 661.5 um at
54% starting utilization, macros included. The Lacewing-MCTX floorplan
document gives the macro rows, pins, keep-outs, power grid and clock tree,
with the SRAM clock lead derived from the Liberty tables at both corners.

Constants
---------

=========  =====  =============================================================
name       value  meaning
=========  =====  =============================================================
F(0)       264    first frame edge after the clear pass
frame      352    cycles in a frame
D_slot     448    strobe to the earliest first sample of a timeslot
W          -64    write window opens at F(m_b) - 64
SWEEP      -416   modulator sweep of sample frame k starts at F(k) - 416
K_OUT      24     output sample q of filter frame m at F(m) + 11 q + K_OUT
=========  =====  =============================================================
