# Lacewing-MCTX stepping C settings
# Read after the shared settings of the flow, whose values these replace.

# Constraints and pins
# C is timed against B's hold uncertainty and transition limit from the
# first stage, and keeps B1's pins.
export SDC_EXTRA = eco/func_b.sdc
export PIN_FILE = flow/pins_b1.tcl

# Floorplan
# The channels between macros of a row are hard blockages, so that no tree
# or repair buffer stands in them, out of reach of the spare clusters.
export CHANNEL_BLOCKAGE = hard

# Spare cells
# B's clusters with one sg13g2_buf_4 more, since a spare sg13g2_buf_1 can't
# drive a new net of 200 um within the transition limit. Each cluster has a
# low tie for every input of its widest cell, the flip-flop's five.
export SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_a21o_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_1 sg13g2_antennanp
export SPARE_PITCH_X = 180
export SPARE_PITCH_Y = 125
export SPARE_FIRST_LINE = 117
export SPARE_REACH = 25
export SPARE_LOW_TIES = 5
export ANTENNA_DIODE = sg13g2_antennanp

# Clock tree
# The tree is balanced with buffers of up to sg13g2_buf_8 every 200 um and
# without dummy loads. Each leaf driver then takes the smallest size whose
# clock pins see CLOCK_LEAF_SLEW at the typical corner on placement
# parasitics, which leaves room under sign-off's 150 ps for the routed wire.
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_SINK_BUFFER = sg13g2_buf_2
export CTS_BUF_DISTANCE = 200
export CTS_DUMMY_LOADS = 0
export CLOCK_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.11

# Early macro clocks
# C's leaf drivers spread the arrivals at the interface registers of a macro
# wider than B1's tree (0.31 ns at u_ifft_buf1 in run G2, 0.20 ns in B1), so
# the lead to the mean is raised by 0.2 ns to keep the earliest register in
# its window. The lowest window top of the delay-line banks, 1.56 ns at the
# slow corner, leaves room for it.
export SRAM_CLOCK_LEAD = 1.1
export SRAM_CLOCK_LEAD_MIN = 1.0
export SRAM_CLOCK_LEAD_MAX = 1.2

# Repair after the tree
export REBUFFER_CHAIN_LIMIT = 4

# Repair against the 0.8 ns limit
# Buffer removal is left out of the setup repair on global routes. In run
# G3 its first move drove the incremental router's usage of one edge below
# zero (GRT-0228).
export GRT_SETUP_OPTIONS = -skip_buffer_removal
export SLEW_LIMIT = 0.8
export FANOUT_MEND =

# Sign-off reads the extracted capacitance 12% heavier than the flow, so a
# macro output over 54 fF here can break the macro's 64 fF there.
export MACRO_OUTPUT_CAP = 54
