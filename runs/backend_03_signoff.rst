Back end 3: sign-off and the routed repair
==========================================

The first whole run, ``signoff run signoff/lacewing_mctx.toml -j 8 --out
build/backend/signoff --record`` on run B4, passed 28 checks and failed only
electrical, with 7 of its 19 items::

    FAIL  electrical   12 of 19 items passed, 67 s
    load_slew6798/X                           8      9        (VIOLATED)
    wire5603/A                              1.200000    1.311456   -0.111456 (VIOLATED)
    u_ifft.u_ifft_buf0.u_macro/A_DOUT[41]   64.000000   64.029907   -0.029910 (VIOLATED)
    fail port_buffers: 123 ports meet logic with no buffer or pad between: apb_paddr[0], ...

DRC passed with the extra rules in 1,297 s, and LVS, equivalence, crossings,
gate simulation and IR passed as well. The fanout of 9 is a buffer that slew
repair added at global route, since the flow gives the resizer no fanout
limit. The slew is an o21ai_1, which has no stronger size, driving 166 um of
wire. The load of the macro output breaks its limit only at the typical
corner, which the flow doesn't load. The port buffers were never inserted,
because no stage of the flow calls ``buffer_ports``.

A repair stage (``make eco``) now works on the routed database. It buffers
every port, hangs the o21ai's load on a new buffer, moves four loads of
``load_slew6798`` to a second one and buffers the macro output at its pin.
The changed nets lose their wires and are routed again, and antenna repair
follows. Its first try ran ``extract_parasitics`` in the same session, and
the router then stopped on the wires that extraction had changed::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(109.92, 75.6) end=(110.4, 110.46), layer Metal2 on net net434

A second try timed repair on the global route and then stopped in the
resizer (EST-0104), and ``insert_buffer`` failed on the macro output's single
load during an incremental global route, so that buffer is wired by hand.
The run with port buffers left 5 nets over the antenna rules, and the stage
got the same antenna rounds as the route stage.

The second whole run was stopped by hand during DRC once electrical had
shown the port buffers, so that the repaired database could be run in time.

The third whole run, on the repaired database, cleared the port buffers,
the fanout, the slew and the first macro output, but found two new loads::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_ifft.u_ifft_buf1.u_macro/A_DOUT[51] 84.05 fF (at most 64), u_ifft.u_ifft_buf1.u_macro/A_DOUT[3] 75.6 fF (at most 64)

Both nets were among the 395 that the repair routed again after detailed
placement had moved their neighbours, and they came back longer. They are
listed in ``signoff/pending``, one row for each mode and corner. The list
was written while the run was going, after sign-off had read it, so this
run still ends in SIGNOFF FAIL rather than OPEN. Its figures are in
``signoff.csv``. The next repair should buffer every macro
output at its pin whose load comes within 10% of the limit, rather than
name single pins, and should check the loads again after its own route.

======================================  ==================  ==================
figure (sign-off)                       first run (B4)      third run (B6)
======================================  ==================  ==================
electrical items passed                 12 of 19            13 of 19
ports without a buffer                  123                 0
worst setup slack, func slow            +0.049 ns           +0.042 ns
worst hold slack, every mode            +0.031 ns           +0.057 ns
total power, workload                   56.5 mW             56.5 mW
worst drop, VDD / VSS                   0.45% / 0.10%       0.45% / 0.10%
DRC markers                             0                   0
checks failed                           electrical          electrical
======================================  ==================  ==================

The worst setup path of both runs ends at A_DIN of u_pfb_bank2, which the
lane adder drives without a register and which the early macro clock cuts
short. The worst hold path of the third run is ``u_ifft.im_sum[16]`` to
``u_pfb.coef_word[7]`` at the fast corner, +0.057 ns in both modes.
