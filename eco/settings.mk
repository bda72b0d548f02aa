# Lacewing-MCTX B stepping ECO settings

# Slew and load repair against the 0.8 ns limit
# The extraction that the repair reads is about 10% lighter than the one of
# sign-off, and new nets carry no wire at all until they are routed.
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 10

# Hold repair at 60 ps, setup kept clear of sign-off's heavier extraction
export ECO_HOLD_MARGIN = 0.015
export ECO_SETUP_MARGIN = 0.3

# Limits of the change
export ECO_CHANGE_PERCENT = 3
export ECO_MAX_MOVE = 10

# Legalizer reach for new cells
# A new buffer starts at its driver's pin, and where the rows there are full
# the nearest free site lay up to 23 um away. Resized cells of A stay locked
# in place, and any cell of A moved beyond ECO_MAX_MOVE stops the run.
export ECO_PLACE_DISPLACEMENT = 60

# Routing of the changed nets
export ECO_ANTENNA_ROUNDS = 3

# Spare cells for a metal-only fix
# One cluster on each point of a grid of 180 by 125 um, which is one cluster
# in every 22,500 um2 as on a 150 um square grid, with the shorter pitch
# across the band between the macro rows. The first line runs through the
# middle of the gap between u_context and the symbol buffer, clear of both
# pin-edge strips. A cluster may lie up to SPARE_REACH from its point and
# never in a macro keep-out, a pin-edge strip or a channel between macros.
export SPARE_CELLS = sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1 sg13g2_xor2_1 sg13g2_a21o_1 sg13g2_a21o_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_antennanp
export SPARE_PITCH_X = 180
export SPARE_PITCH_Y = 125
export SPARE_FIRST_LINE = 117
export SPARE_REACH = 25
