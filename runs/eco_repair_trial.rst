Timing repair on the routed layout, trial
=========================================

A scripted ECO round was tried on the routed database of the first sign-off run (``5_route.odb`` of commit ``6598087``, in a scratch work folder) with the flow at commit ``71a30df``: repair on parasitics extracted as sign-off extracts them, legalization of the new and resized cells only, rerouting of their nets, antenna rounds, fill and supply connection. The clock tree was kept as routed, the lesson of ECO round 1. The round did not reach a routed result, and the flow's ECO stage stays with database fixes only.

Tool lines
----------

.. code-block:: text

   [INFO FLW-0070] ECO before repair, slow: setup WNS -1.764 ns TNS -47.649 ns, hold WNS -0.150 ns TNS -2.081 ns
   [INFO FLW-0070] ECO before repair, fast: setup WNS 3.005 ns TNS 0.000 ns, hold WNS -3.594 ns TNS -37.459 ns
   [INFO RSZ-0034] Found 65 slew violations.
   [INFO RSZ-0036] Found 36 capacitance violations.
   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [INFO RSZ-0046] Found 97 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 85 hold buffers.
   [INFO FLW-0071] ECO: 184 new or resized cells
   [INFO FLW-0072] ECO: 345 nets rerouted
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(408.38, 554.09) end=(408, 554.82), layer Metal2 on net net16190
   [INFO FLW-0076] ECO: 3148 nets with pin stubs are routed again
   [INFO DRT-0199]   Number of violations = 480821.
   [INFO DRT-0199]   Number of violations = 470596.
   [INFO DRT-0199]   Number of violations = 469138.

Diagnosis
---------

The extraction in the round agreed with sign-off (slow setup -1.764 ns and hold -0.150 ns, as sign-off read them). The fast corner's hold of -3.594 ns is not sign-off's -0.081 ns: with both corners in one session the forwarded ``depth_clk`` takes the slow corner's latency at the fast corner too, so the depth outputs read misses that sign-off, one corner at a time, does not see. The round therefore kept the nets into the output pads from repair.

The detailed router failed when it read the routed database back. It reported 64 nets with non-orthogonal wires (DRT-1010), all of them stubs from off-grid pin edges of the memories and pads, which it had drawn itself. The wires are orthogonal in the database: each such path begins with an extension point (``POINT_EXT`` with extension 0), and the router's reader pairs that point with a point of the next path. Clearing the 64 nets brought 49 more, and then 48. All 3,148 nets whose wires hold an extension point were then cleared and routed again in one round, and the router saw 480,821 violations at its first pass, mostly shorts and minimum areas on Metal2 and Metal3 between routes it had not touched. Three passes later 469,138 remained, and the trial was stopped after about 80 minutes at four threads.

Next
----

ORFS's own antenna rounds reroute in the session of the first detailed route, where the router keeps its own copy of the routes, and they work. The repair round will therefore run in that session (a hook after detailed routing in the route stage), on parasitics extracted there, with the clock tree fixed and antenna repair after the reroute. Until then, timing repair on the routed layout is not part of the flow, and the misses that it would close stand in ``signoff/pending``.

Not checked: whether the router reads a database written by a detailed route that never had an extension point; whether clearing the stubs before the incremental global route would have given those nets new guides.

Later observation
-----------------

A detailed route was started in a new session, with no change, on the routed database before its filler cells (``5_2_route.odb`` of the third route, flow ``4e65c35``), at four threads. The reader raised no DRT-1010. Its first two passes counted 376 violations on routes that had ended with none, and it was stopped after about 25 minutes. So the DRT-1010 of the trial above comes with the later database (after filler cells and the ECO stage's fixes), not with every routed database, and an ECO on the database before filler cells may be possible; the 376 violations of a plain re-read were not analysed. This is not part of the flow.
