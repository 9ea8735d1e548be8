Eighth whole sign-off run: DRC fails on the pad straps
======================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``7002323`` with ``build/`` empty, at the thread counts of the documented command: detailed route and ECO at 8 threads (``ROUTE_CORES``), ``signoff run`` with 8 jobs (``SIGNOFF_CORES``), the views at one thread and the other flow stages at 4. The locked files were copied beside the clone, so ``lock`` was judged. New against the seventh run: a strap from every core supply pad to the core ring (``ce4cf49``), one legalization procedure in the route repair that names long moves (``2c983b8``), and the testbench among the locked files. It took 2 h 27 min in all; DRC took 2,841 s of the ``signoff run``.

.. code-block:: text

   [INFO FLW-0306] pad straps: 12 core supply pads joined to the core ring
   [WARNING FLW-0089] route repair: wire18803 (sg13g2_buf_8) moved 82.3 um in legalization
   [INFO FLW-0093] route repair: 10 new or resized cells
   [INFO FLW-0099] antenna: place12376/A sg13g2_buf_1 to sg13g2_buf_2, ratio 1.050 of the limit
   PASS  lock         3 of 3 items passed
   FAIL  drc          3 of 5 items passed, 2841 s
           fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1737.30, 329.44) in binturong_chip, (2724.20, 329.44) in binturong_chip
           fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1337.00, 313.19) in binturong_chip, (2452.00, 313.19) in binturong_chip, (3450.13, 368.00) in binturong_chip and 5 more
   SIGNOFF FAIL binturong (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS

Cause and fix
-------------

The ten markers are the ten pad straps wider than 30 um (30.86 to 60 um), which the kit allows on TopMetal1 and TopMetal2 only with slits. The pad ring DRC that had checked the straps ran without the deck's extra rules, where the slit rules are. Commit ``74d9db2`` makes every strap 25 um wide and runs the extra rules in ``make padring-drc``, which then shows the 10 markers on this run's floorplan and none on the 25 um straps (``supply_pads.rst``).

Everything else repeated the seventh run, which routed at 11 threads: the route repair's figures before and after, its 10 new or resized cells, the three diode rounds (45, 9 and 3 nets), the sizing of ``place12376``, and all 15 recorded figures (setup +0.11295 ns, hold +0.093019 ns, cell area 7.7576e5 um2, power 44.963 mW). Sign-off's timing, electrical, clock, LVS and IR checks passed with the seventh run's item counts. IR drop fell to 0.17% on VDD (2.05 mV) and 0.18% on VSS (2.13 mV), and the south pads carried 4.1 to 5.3 mA. The route repair named four cells that legalization moved more than 20 um, among them ``wire18803`` (82.3 um, ``route_repair_move.rst``).

Not kept: the build folder of this run was removed to start the next run, so its layout picture and reports are not available; the figures above are from its log.
