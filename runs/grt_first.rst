First global routes
===================

Global routing of the clock-treed database of ``cts_first.rst`` on Metal1 to Metal5. Pin access alone takes 7.5 to 8 minutes on the cell-grid tracks (0.48 um vertical, 0.42 um horizontal).

Layer adjustments
-----------------

.. code-block:: text

   [INFO GRT-0053] Metal2 928812 -> 308381 (66.8%), Metal3 1188187 -> 567416 (52.3%)
   congestion-25.rpt: 445 gcells over, "capacity:20 usage:21 overflow:1"

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the router did not converge in 60 iterations: the overflow sat in the array band and in a column of zero-capacity cells over the L1 line-buffer macros, where only Metal5 runs east and west between the memory straps. Probes without pin access settled the adjustments:

==============================================  ==========================  ===========
adjustments (Metal2, Metal3, Metal4 and 5)      overflow after iterations   usage
==============================================  ==========================  ===========
0.65, 0.5, 0.15                                 not converged after 60      -
0.5, 0.3, 0.15 (kept)                           0 after 26                  17.6%
0.3, 0.2, 0.1 and 0.05                          0 after 28                  14.4%
==============================================  ==========================  ===========

Repair at global route
----------------------

With 0.5, 0.3 and 0.15 the design routed with no overflow, but ``repair_design`` on global-route parasitics then passed fewer than 6,000 of 42,298 nets in 12 minutes: each repeater reroutes its nets in the maze router (``FastRouteCore::mazeRouteMSMD`` under ``RepairDesign::makeRepeater``). Without that repair the flow's report showed:

.. code-block:: text

   globalroute__timing__setup__ws -8.44   tns -1798.5
   globalroute__timing__hold__ws  -5.81   tns -575.7
   max slew violations 372, max cap 99
   _45099_/Y (sg13g2_nor4_1)   0.34 pF  slew 8.69  delay 7.69

Cause: nets of the coincidence array (``neighbour_q``, ``bound_low_b``) run on 3 to 4.7 mm of route guides round the L1 line-buffer row, through the core ring. Array logic had been placed in the north band above L1, and L1 is a wall of two macros with one 40 um channel, over which no layer runs north to south. The long nets then stay unbuffered. This is a fault of the floorplan and placement, not of the routing settings: the array logic must stay in the array band, south of L1.

Lighter adjustments with repair
-------------------------------

With 0.3 on Metal2, 0.2 on Metal3, 0.1 on Metal4 and 0.05 on Metal5, fewer nets detour and the repair at global route finishes:

.. code-block:: text

   0 overflow after 24 iterations (236 s); repair_design 863 s
   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0036] Found 31 capacitance violations.
   [INFO RSZ-0038] Inserted 112 buffers in 83 nets.
   setup repair: WNS -1.093 -> +0.006 (both corners, global-route parasitics)

==========================================  ===============  ===============
figure                                      0.5, 0.3, 0.15   0.3, 0.2, 0.1
==========================================  ===============  ===============
slew and capacitance misses before repair   471              94
repair at global route                      stalled          finished
setup WNS after repair                      -                +0.006 ns
==========================================  ===============  ===============

The lighter set is kept. The floorplan fault itself is the subject of ``floorplan_l1_trial.rst``. To exercise the later steps early, the unrepaired database of the first route went on to detailed routing: 15,080 violations after the first pass and 6,342 after the second, in about 20 minutes a pass on 4 threads. That run was not taken further. Left open at the time of writing: hold repair after global route on the kept set, detailed routing to the end and everything after it.
