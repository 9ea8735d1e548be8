First detailed routes, GDS and sign-off reads
=============================================

All on the first placement (database of ``949ac0a``), with the clock tree of ``cts_first.rst`` run 2 and the global routes of ``grt_first.rst``, each in a copy of the flow under ``build/backend``. Scripts for routing and finishing were in development; they were committed in ``91a8a6b`` and ``0a69ad1``.

Run 5x: the unrepaired route to a GDS
-------------------------------------

The global route without repair (``grt_first.rst``, run 3c) went through detailed routing, to have a routed layout for the finishing steps early. Violations after each pass, then three antenna rounds (each reruns pin access and the first passes, 7 minutes):

.. code-block:: text

   22913 -> 11254 -> 6342 -> 4816 -> 242 -> 7 -> 2 -> 0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

1 h 59 min at 4 threads. Finishing and GDS through ``flow/signoff.mk`` took 14 minutes, 9 of them in the kit's ``filler.py`` (``-rd no_activ``).

Sign-off, timing group only, on that GDS:

.. code-block:: text

   setup slow -15.821 ns (460 endpoints), typ -5.29; hold slow -1.40, fast -1.20 (2423 endpoints)
   output_hold slow -3.00 at depth_data[2]
   max slew: 777 pins (13.3 ns at _45101_/A), max cap: 173 pins
   fanout: clkbuf_0_..._frame_control.hold_clk/X and clkbuf_0_..._reg_ring.snapshot_clk/X drive 16 (limit 8)
   clock slew (typ) 1009.8 ps at lb_ram[4] bist_mismatch/CLK
   port_skew clk_core slow 0.80 ns

These figures show why repair at global route cannot be skipped on this floorplan. They also gave three fixes to the clock tree, taken in ``4641e7f`` (``cts_second.rst``): the memories' clock pins had hung on register leaves, two roots drove 16 loads, and the tree was unbalanced.

The kit's decks on this GDS (before the second metal-fill pass for density, then after it):

.. code-block:: text

   lvs: PASS, 26 of 26 items, 1433 s
   density: Activ 39.30%, GatPoly 15.59%, Metal1 41.19%, Metal2 37.35%, Metal5 45.03%
     M2Fil.h (2400,400)-(3200,1200) 24.194%; (2400,800)-(3200,1600) 23.946%
     M5Fil.h (800,400)-(1600,1200) 24.235%
   drc, wells table: NW.b1 x 3, at (1792.0,1289.4), (2577.4,1289.2), (2616.2,1289.4)

The kit's metal filler keeps 1.5 to 2 um from wires, so the gaps between routes in the core stayed empty and three 800 um windows fell below 25% on Metal2 and Metal5. ``flow/fill.py`` now adds a second metal pass in those gaps (1.2 um squares at a 1.8 um pitch), after which the density deck found nothing (Metal2 38.05%, Metal5 45.90%). The three ``NW.b1`` markers sit at the lower corners of the L1 memories; their cure is the row cut of ``place_second.rst``. The rest of the DRC deck was not run on this GDS.

Run 4d: global route with repair, final figures
-----------------------------------------------

The lighter adjustments of ``grt_first.rst``, with repair, took 81 minutes: repair_design 14, repair_timing 52 (each hold buffer reroutes its nets in the maze router). The flow's figures at the end of global route, both corners loaded:

.. code-block:: text

   setup WNS -1.387 TNS -43.2; hold WNS -3.80 (depth outputs, mixed corners)
   40 slew and 25 capacitance misses; overflow 0; 4.454 m of wire
   neighbour_q[452]/Q (sg13g2_sdfrbpq_1)  0.39 pF  slew 2.48  1.82 ns
   launch clock at 4.70 ns (load_clk), capture clock at 2.56 ns (match_clk)

Run 5d: detailed route of run 4d
--------------------------------

.. code-block:: text

   ~30000 -> 11130 -> 11057 -> 803 -> 158 -> 65 -> 27 -> 26 -> 26 -> 4 -> ... -> 0

0 violations after 16 passes (1 h 58 min at 4 threads), then the antenna rounds: 5,470 violations after the first pass of round one, down to 0, then round two. The session ended during round two, and this run was restarted as run A at 8 threads.
