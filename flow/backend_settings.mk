# Lacewing-MCTX back-end settings

# Clock tree
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export CLOCK_MAX_FANOUT = 8

# Early macro clocks, slow corner
export SRAM_CLOCK_LEAD = 0.9
export SRAM_CLOCK_LEAD_MIN = 0.8
export SRAM_CLOCK_LEAD_MAX = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_DRIVER = sg13g2_buf_8
export SRAM_CLOCK_SLOWER = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export SRAM_TAP_EARLY = 0.2
export SRAM_TAP_REACH = 1400

# Repair after the tree
export SLEW_LIMIT = 1.2
export FANOUT_MEND = load_slew6798/X
export SLEW_MARGIN = 33
export CAP_MARGIN = 10
export CTS_SETUP_MARGIN = 0.3
export HOLD_MARGIN = 0.05

# Routing
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
export ROUTE_ADJUST_UPPER = 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 20
export ROUTE_END_ITERATION = 64
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
