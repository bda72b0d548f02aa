Placement 1: repair cells off the grid and repair in the wrong mode
===================================================================

This was the first placement of the full RTL. The place stage read the
functional constraints, then released the case analysis on ``scan_en`` and
``test_mode`` for the whole of repair, so that shift paths would be seen.
The flow checks stopped the run.

Two faults showed. The supply check found every buffer that repair had added
off the grid::

    placement checks failed:
      supply: fanout8738/VSS is not on VSS
      supply: fanout8737/VDD is not on VDD
      ...
      and 8266 more

``global_connect`` only runs when the grid is built, so cells added later
have no supply connection until it runs again. The place stage now calls it
after the last repair, before the checks.

Setup repair worked on paths that do not exist in any mode::

    final |  2 |  86 | 11 | 0 | 4 | +0.1% | -6.080 | -39.7 | -1825.8 | 1183 | u_apb.xfer_addr\[8\]$_DFFE_PP_/D

With the case analysis released, ``test_mode`` and ``scan_en``, whose input
delays count from core_clk, reach APB registers through the reset bypass and
the SCE pins. The timer takes the two asynchronous clocks as related and
finds 0.1 ns between a core edge and an APB edge::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_apb.apb_prdata[26]$_DFF_PN0_
       -5.58   slack (VIOLATED)

Repair spent its effort there and left the real paths alone. The SCD pins
of the scan flops have unconditional setup and hold arcs in the Liberty, so
shift paths are timed in the functional mode anyway. Setup repair now runs
in the functional mode. Only ``repair_design`` sees the scan controls free,
because the resizer skips nets that case analysis holds constant.

=================================  ==================  ==================
figure                             placement 1         placement 2
=================================  ==================  ==================
setup WNS, slow                    -2.288 ns           0.000 ns (+0.016)
setup TNS, slow                    -342.2 ns           0.000 ns
failing endpoints                  307                 0
supply pins off the grid           8,316               0
design area                        987,281 um2 (56%)   980,277 um2 (56%)
=================================  ==================  ==================

The worst path of placement 1 ran from ``u_frame_seq.boot_count[8]`` to
``u_regs.xfer_rdata[16]`` through 31 cells. The RTL changed between the two
runs, so part of the gain may come from it. Placement 2 left ``scan_en`` with
a fanout of 3,860, which led to the release of the scan controls during
``repair_design`` described above (placement 3).
