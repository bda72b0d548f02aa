# Lacewing-MCTX physical settings

# Netlist clean-up at the floorplan
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die and core are fixed at the figures of release 1.0, so that a new
# netlist can't move the pins, macros or grid. The floorplan check holds the
# starting utilization of every new netlist to CORE_UTILIZATION within
# CORE_UTILIZATION_TOLERANCE points. Three points is about 52,500 um2, a
# tenth of the synthesized cell area, and a netlist that moves further needs
# its outline planned again.
export DIE_AREA = 0 0 2667.36 684.18
export CORE_AREA = 10.08 11.34 2657.28 672.84
export CORE_UTILIZATION = 54
export CORE_UTILIZATION_TOLERANCE = 3
export CORE_ASPECT_RATIO = 4
# The macro plan places the macros, pins and keep-outs in this outline.
export MACRO_PLAN = flow/macros_a.tcl
export MACRO_CHANNEL = 40
export STACK_GAP = 80
export MACRO_HALO = 5
export PIN_STRIP = 20
export PIN_STRIP_DENSITY = 50
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export STRAP_PITCH = 75.6
export STRAP_WIDTH = 2.2
export SRAM_STRAP_PITCH = 12.0
export SRAM_STRAP_WIDTH = 2.0

# Scan
export SCAN_CORE_CHAINS = 8
export SCAN_APB_CHAINS = 1

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export SETUP_MARGIN = 0.6
