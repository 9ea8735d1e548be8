Sign-off, fourth whole run (cut off)
====================================

A whole ``make signoff`` from a clean checkout of ``63ae981`` (route at 11 threads, sign-off at 12) ran through global route, detailed route, the final stage, GDS and the ECO stage, and was cut off in ``signoff run`` when the machine was replaced. The build folder and log went with it; the figures below were read from the log and reports while the run went on. There is no sign-off verdict for this run, and nothing in ``runs/signoff.csv`` comes from it.

Figures
-------

=============================================================  ==============================
step                                                           figure
=============================================================  ==============================
global route, flow's report (both corners loaded)              setup WNS +0.166 ns
global route, one corner at a time, slow                       setup +0.510 ns, hold +0.206 ns
global route, one corner at a time, fast                       hold +0.134 ns
``depth_data[4]`` output hold, slow, global route              +1.82 ns (third run: -0.139 ns signed)
memory input pins over their limit, global route               none
detailed route, after three antenna rounds                     0 DRC, 1 antenna violation
=============================================================  ==============================

The antenna violation: the net from a hold-repair delay cell (``hold18637``) to a ``buf_1`` input at x = 3001.92 um, 181 um of vertical Metal2, ratio 209.99 against 200. Three diodes beside the gate did not count at Metal2, since the router joined them above it.

Decision
--------

The forwarded clock driver (``4affa2d``) cleared the depth output hold at global route by 1.96 ns, and the tightened memory Liberty copies kept every memory pin under its limit there; both wait for a signed layout. Timing repair on the routed layout (``flow/route_repair.tcl``) was wired into the route stage for the next whole run, with the antenna rounds after it.

Not checked: timing and electrical rules on the routed layout of this run; DRC and LVS of its GDS.
