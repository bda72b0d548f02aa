# Lacewing-MCTX derivative D settings
# Read after the shared settings and C's (flow/settings_c.mk), whose values
# these replace. D is C's design in the 2,400 um slot.

# Outline
# The die and core of the slot are fixed figures, 4,958 sites by 175 rows.
# The floorplan check holds D's starting utilization, measured at its first
# floorplan, to CORE_UTILIZATION within CORE_UTILIZATION_TOLERANCE points.
export DIE_AREA = 0 0 2400.00 684.18
export CORE_AREA = 10.08 11.34 2389.92 672.84
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 3.6

# Macro plan
# u_ifft_buf1 stands under u_ifft_buf0, IFFT_STACK_GAP below its pin edge.
# The gap holds the butterfly at the placement density and the interface
# registers of both buffers at the pin-strip density (Lacewing-MCTX
# floorplan, Derivative D).
export MACRO_PLAN = flow/macros_d.tcl
export IFFT_STACK_GAP = 241
# A hard blockage fills the corner under u_ifft_buf1 from WEST_CORNER_OPEN
# east of its west end to u_symbol_buffer, WEST_CORNER_DEPTH deep.
export WEST_CORNER_OPEN = 65
export WEST_CORNER_DEPTH = 58

# Pins
# D's own pin file, written from its accepted placement (run D7) by make
# pin-file-d. D's first placements took their pins from flow/pins_d_plan.tcl.
export PIN_FILE = flow/pins_d.tcl

# Spare cells
# D's own grid: 14 columns 174 um apart, the outer ones 58.9 um from the
# short core edges, and lines 113 um apart from y 45, so that the south gap
# under u_symbol_buffer (45), the west end under u_ifft_buf1 (158 and 271),
# the IFFT stack gap (384 and 497) and the APB corner (610) each get points.
export SPARE_PITCH_X = 174
export SPARE_PITCH_Y = 113
export SPARE_FIRST_LINE = 45

# Routed repair
# The routed ECO stage repairs setup on the extraction to this margin and
# then hold, for the last violations that the global-route estimate leaves.
# Run D6 read +0.034 ns of setup on the flow's extraction and -0.191 ns at
# sign-off, whose capacitance is heavier, so the margin covers 0.225 ns.
export ECO_SETUP_MARGIN = 0.25
# The leaf drivers are grown on the extraction until their clock pins see
# at most this slew at the typical corner, under sign-off's 150 ps (run D6
# read 238 ps at u_modulator.sample_i[12]).
export CLOCK_LEAF_SLEW_ROUTED = 0.125
# Each endpoint that still misses hold on the extraction gets a delay cell
# of its own in front of its pin.
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# A macro clock head is grown on the extraction until its branch sees at
# most this slew at the slow corner, under the 0.8 ns limit.
export SRAM_HEAD_SLEW = 0.6

# Diodes at the macros' edges
# The kit's antenna deck, run on the merged layout with a driver or diode
# counted only from the metal that joins it (make antenna-strict), finds
# gates inside the SRAMs over the ratio limit, which the flow's antenna
# check can't see (flow/macro_diodes.tcl). The global-route stage puts a
# diode beside each macro input and each gate that a macro output drives,
# and the routed ECO stage adds one wherever its edits left such a pin
# without a diode within MACRO_DIODE_REACH um. Legalized beside their pins
# with the pin strips taken off, the diodes stand within about 15 um.
export MACRO_PIN_DIODES = 1
export MACRO_DIODE_REACH = 20
