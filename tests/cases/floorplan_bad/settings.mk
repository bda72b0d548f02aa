# Lacewing-MCTX physical settings

# Netlist clean-up at the floorplan
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 4
export CORE_MARGIN = 10
export MACRO_CHANNEL = 40
export STACK_GAP = 80
export MACRO_HALO = 5
export PIN_STRIP = 20
export PIN_STRIP_DENSITY = 50
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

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
