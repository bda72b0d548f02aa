# Lacewing-MCTX derivative D, settings of the routed repair alone
# Read by the routed ECO stage only, after the shared settings and D's
# (FLOW_ECO_SETTINGS), so that a change here redoes D from that stage.

# Later clocks for the registers at which D's setup misses end
# Each entry puts a delay cell in front of the clock input of a tree buffer
# or clock gate, so that the registers below it are clocked later. Every
# entry was chosen on sign-off's parasitics by the worst slack of the paths
# that start and end below that input: the setup slack of the paths that
# start there must exceed the delay at the slow corner, and the hold slack
# of the paths that end there its delay at the fast corner.
#
# From sign-off of run R6, which missed setup by 0.237 ns on 19 endpoints,
# each captured by a register clocked earlier than the one launching it:
# - the IFFT load's partial sums and carries behind the sum gate's east
#   branch (2.24 to 2.31 ns at the slow corner) from u_frame_seq.frame_odd
#   (2.645 ns), 13 endpoints down to -0.237 ns. Below the branch the paths
#   that start there had at least 0.513 ns of setup slack and the paths that
#   end there 0.149 ns of hold slack at the fast corner;
#   sg13g2_dlygate4sd2_1 adds 0.345 and 0.144 ns.
# - the IFFT engine's sums behind four leaves of the engine gate's tree
#   (2.52 ns) from the twiddle digit registers (2.98 ns), down to -0.046 ns,
#   and u_ifft.u_ifft_buf0.addr_q[3] behind clkbuf_leaf_93_clk_regs
#   (2.40 ns) from u_ifft.stage[0] (2.74 ns), -0.016 ns. Below these leaves
#   at least 0.578 ns and 0.147 ns; sg13g2_dlygate4sd1_1 adds 0.21 to
#   0.27 ns and about 0.1 ns.
# From sign-off of run D12, which had those six and missed by 0.021 ns at
# the clock gate of sample file entry 15 (u_frame_seq.boot_count[6] to its
# enable), with other endpoints within 0.04 ns:
# - the clock inputs of three clock gates (sample file entries 15 and 31,
#   carrier 20 of the remapper), whose enables come from the sequencer.
#   Below them at least 2.87 ns and 0.099 ns; sg13g2_buf_2 adds 0.15 to
#   0.16 ns and about 0.06 ns.
# - two leaves of the IFFT write-data gate (u_ifft.wdata[42] and [43], from
#   u_ifft.total_step and total_q) and a fifth leaf of the engine gate's
#   tree (im_sum[24] and im_carry[24]). Below them at least 4.2 ns and
#   0.117 ns; sg13g2_buf_2 adds 0.10 and 0.04 ns.
# With the last six inserted into D12's database, sign-off's parasitics read
# setup +0.040 ns and hold +0.025 ns (fast corner), before this stage's own
# setup and hold repair.
# From sign-off of run D16, whose global-route stage put diodes at the
# macros' edges, which missed setup by 0.091 ns on 6 endpoints:
# - the IFFT write data wdata[43] and wdata[41] and the first-bin registers
#   first_bin[9] and [11], from u_ifft.total_step[1] through the delay cell
#   hold12014 (sg13g2_dlygate4sd3_1, 0.88 ns at the slow corner), whose
#   worst hold slack at the fast corner was 0.49 ns; with it swapped for a
#   sg13g2_dlygate4sd1_1 (CELL_SWAPS below) 0.32 ns are left, and the same
#   endpoints still missed, by up to 0.083 ns, from u_frame_seq.frame_odd.
#   The write-data leaf of wdata[43] takes a sg13g2_dlygate4sd1_1 in place
#   of its sg13g2_buf_2 and wdata[43] a sg13g2_buf_2 of its own (its hold
#   0.153 ns at D, 0.238 ns at SCD), the leaf of wdata[41] a
#   sg13g2_dlygate4sd1_1 (hold below it 0.102 ns, setup from it 5.0 ns),
#   and the first-bin gate a sg13g2_buf_2 (hold below it 0.148 ns, setup
#   from it 4.53 ns).
# - partial_q_sum[10] (-0.036 ns) and partial_q_carry[11] (+0.023 ns), from
#   frame_odd, behind two leaves of the sum gate's east branch, with at least
#   2.97 ns of setup from and 0.52 ns of hold below them, a
#   sg13g2_dlygate4sd1_1 each.
# - the engine's im_sum[12] (-0.006 ns) and re_sum[19] (+0.032 ns), behind
#   two engine leaves with at least 2.7 and 3.3 ns of setup from and 0.24 and
#   0.15 ns of hold below them: a sg13g2_dlygate4sd1_1 and a sg13g2_buf_2.
# With these inserted into D16's database, sign-off's parasitics read setup
# +0.031 ns (u_ifft.diff_q[16], from u_ifft.stage[0], whose leaf has only
# 0.083 ns of setup from it) and hold +0.005 ns (u_ifft.wdata[18] at SCD, as
# in D16), before this stage's own setup and hold repair.
# The flow reads a setting from one line.
export CLOCK_DELAY_CELLS = clkbuf_1_1_0_u_ifft.sum_clk/A:sg13g2_dlygate4sd2_1 clkbuf_leaf_17_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_26_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_34_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_8_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_93_clk_regs/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_25_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_4_6__f_u_ifft.u_wdata_gate.gclk/A:sg13g2_buf_2 clkbuf_4_3__f_u_ifft.u_wdata_gate.gclk/A:sg13g2_dlygate4sd1_1 u_sample_file.g_entry\[15\].u_gate.u_cell/CLK:sg13g2_buf_2 u_sample_file.g_entry\[31\].u_gate.u_cell/CLK:sg13g2_buf_2 u_remap.g_map\[20\].u_gate.u_cell/CLK:sg13g2_buf_2 clkbuf_5_29_0_u_ifft.sum_clk/A:sg13g2_dlygate4sd1_1 clkbuf_5_21_0_u_ifft.sum_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_38_u_ifft.engine_clk/A:sg13g2_dlygate4sd1_1 clkbuf_leaf_16_u_ifft.engine_clk/A:sg13g2_buf_2 u_ifft.u_first_gate.u_cell/CLK:sg13g2_buf_2 clkbuf_4_7__f_u_ifft.u_wdata_gate.gclk/A:sg13g2_dlygate4sd1_1 u_ifft.wdata\[43\]$_SDFF_PN0_/CLK:sg13g2_buf_2

# Cells of other sizes, each as instance:cell now:cell to become, with the
# reason above (hold12014).
export CELL_SWAPS = hold12014:sg13g2_dlygate4sd3_1:sg13g2_dlygate4sd1_1

# Endpoints that get a hold delay cell whatever the extraction reads
# In run D17 sign-off read -0.0003 ns of hold at the fast corner on
# u_ifft.wdata[18]'s scan input from u_ifft.u_ifft_buf1.rdata[16], through a
# buffer that this stage's slew repair had put on that wire (the flow's own
# extraction of the final database read -0.015 ns). Setup at that pin has
# over 5 ns to spare.
export HOLD_CELL_PINS = u_ifft.wdata\[18\]$_SDFF_PN0_/SCD
