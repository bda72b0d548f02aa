Placement checks on planted faults
============================  ===============================================  ==================
fault                         how it was planted                               stopped at
============================  ===============================================  ==================
constraint matching nothing   a ``set_max_delay`` to ``u_regs.u_grant_sync``   floorplan checks
unconstrained endpoint        iq_valid left out of the east output delays      placement checks
illegal macro                 u_pfb_bank0 moved 60 um east, onto u_pfb_bank1   floorplan checks
unconnected supply            VDDARRAY! of u_context disconnected in the odb   floorplan checks
============================  ===============================================  ==================

Each run ended with ``make: *** [flow/flow.mk:60: build/flow/a/3_place.odb]
Error 1`` and left no ``3_place.odb``. The checks printed::

    floorplan checks failed:
      constraints: [WARNING STA-0363] pin 'u_regs.u_grant_sync.stage1*/D' not found.
      constraints: [WARNING STA-0473] no valid objects specified for -to.

    placement checks failed:
      timing setup: Warning: There is 1 unconstrained endpoint.
      timing setup:   iq_valid

    floorplan checks failed:
      macro: u_pfb.u_pfb_bank1.u_macro overlaps u_pfb.u_pfb_bank0.u_macro

    floorplan checks failed:
      supply: u_modulator.u_context.u_macro/VDDARRAY! is not on VDD

The constraint, macro and supply checks run before placement, so these faults
stop the stage within a minute. Unconstrained endpoints are only checked once
the chains are stitched, because every SCD pin is open until then.

Two faults of the checks themselves were found on the way. The first version
ran ``check_power_grid`` on the floorplan with its unplaced cells, and every
cell rail at the origin was reported unconnected (``PSM-0069``). Before
placement the grid is now checked with ``-floorplanning``, which holds only
the fixed macros to it. The congestion summary at the end of the stage did
not parse the router's table and stopped the run after the database was
written, which made a failed run look finished to make. The table is now
parsed with any spacing, and a failed stage removes its output.

``scripts/check_floorplan.py tests/cases/floorplan_bad`` reports 12 misses
and exits with 1, one or more for each fault listed in that folder. On the
placed database of placement 3 it reports none.
