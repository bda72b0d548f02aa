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
