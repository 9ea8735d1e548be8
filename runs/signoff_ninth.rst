Ninth whole sign-off run: SIGNOFF PASS, layout lost
===================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``74d9db2`` with ``build/`` empty, at the thread counts of the documented command: detailed route and ECO at 8 threads (``ROUTE_CORES``), ``signoff run`` with 8 jobs (``SIGNOFF_CORES``), the views at one thread and the other flow stages at 4. The locked limits and testbench were copied beside the clone, so ``lock`` was judged. Against the eighth run it changes only the width of the pad straps (25 um, ``74d9db2``). It took 2 h 21 min 47 s, DRC 2,735 s of it, and ``make`` ended with exit status 0.

The lines below were copied from the run's log while it was on the machine:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed, 2735 s
   SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS

The route stage repeated the seventh and eighth runs: the same route repair (10 new or resized cells, FLW-0089 naming ``wire18802`` 28.0 um, ``wire18803`` 82.3 um, ``fanout18804`` 41.6 um and ``load_slew18805`` 27.1 um), the same three diode rounds (45, 9 and 3 nets) and the same sizing of ``place12376`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, with no antenna net left. The 15 figures that ``--record`` writes equal the seventh run's (setup +0.11295 ns, hold +0.093019 ns, cell area 7.7576e5 um2, power 44.963 mW, wire 3.2947e6 um), so ``runs/signoff.csv`` did not change. The static drop was 2.12 mV (0.18%) on VDD and 2.21 mV (0.18%) on VSS, and the core supply pads carried the currents given for the tenth run in ``supply_pads.rst``.

What was lost
-------------

``signoff run --release`` was started on this layout from a checkout whose design files equal ``74d9db2``. The machine was then replaced, and the build folder, the logs and the release run's result went with it; no layout picture or report excerpt of this run was kept beyond the lines and figures above. The tenth run repeats this run from a clean checkout of the same commit, at the same thread counts, and carries the release (``signoff_tenth.rst``).
