Sixth whole sign-off run (stopped in the route stage)
=====================================================

``make signoff ROUTE_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``6b7c04d`` with ``build/`` empty, the first run with the antenna gate sizing and an empty pending list. Synthesis, placement, the tree, global route and the first detailed route gave the fifth run's figures exactly (same thread count), as did the repair on the routed layout and the three diode rounds, which again left one net. The gate sizing then stopped the stage:

.. code-block:: text

   [INFO FLW-0094] route repair: 3 antenna rounds after the repair
   [INFO ANT-0002] Found 1 net violations.
   [ERROR STA-0116] lib_cell must be a single lib cell.
   Error: detail_route.tcl, 73 STA-0116

With both corners loaded, ``get_lib_cells`` returns one Liberty cell for each corner, and ``replace_cell`` takes one. The step had been tried on the routed database with one corner only. It now takes the first (``20e5476``), and was tried again with both corners loaded on the fifth run's routed database, where it sized ``place12376`` to ``buf_2`` and ``check_antennas`` counted 0. The route stage took 49 min before the stop. No layout and no sign-off came from this run.
