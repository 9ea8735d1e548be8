Seventeenth whole sign-off run: the 115 MHz part on a new machine
=================================================================

``make signoff`` on a fresh clone of commit ``8ce7154`` with ``build/`` empty, on a machine that had been replaced, so no earlier build was at hand. The commit carries the factored constraints (the functional SDC sets the core period once) and sign-off settings (``signoff/binturong_common.toml``), the grade switches of the flow, and the sign-off schedule of ``flow/signoff.mk`` that runs releases 1.1 and 1.1.1 side by side at 7 jobs each and release 1.2 alone at 14. It started at 01:43 and ended at 05:37 with exit status 0 (3 h 54 min, with the speed grade's trials and CI running beside it).

.. code-block:: text

   global route setup WNS 0.505 ns
   [INFO FLW-0093] route repair: 14 new or resized cells
   [INFO FLW-0133] depth_clk: depth_clk_tap_buffer (sg13g2_buf_8) placed at (2172.00, 1062.18)
   [INFO FLW-0154] rev1: 19 nets routed, 5 of them held nets that gave way: net12115 u_core.bist_toggle ...
   SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS binturong-depth: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3830 s                     (binturong-rev1)
   PASS  faults       2 of 2 items passed, 28 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS binturong-rev1: 32 passed; not applicable: rebuilt, levels
   own checks PASS                                                     (each of the three layouts)
   PASS reset_x ring: ID read as b1d1
   timing model slow against flat timing: PASS (0 over 0.010 ns)      (also typical and fast)
   make exit 0

The schedule that the sixteenth run left untried passed in one clean run. Each of the three configurations passed its ``record`` check, 17 of 17 figures within 2% of ``runs/signoff.csv``, which holds the figures that the earlier runs recorded, and the flow's own lines above (global-route setup, the route repair's cells, the place of the ECO buffer, the ECO's rerouted nets) equal the sixteenth run's. Release 1.2's figures equal the sixteenth run's: setup +0.206 ns at slow, hold +0.134 ns at slow and +0.051 ns at fast, 695,601 um2 of cells and 36.863 mW on the workload, and release 1.1's give +0.206, +0.135 and +0.051 ns and 695,521 um2 as before. The own checks passed on all three layouts, with chains of 1,443 and 1,444 registers, and the views were built from release 1.2's layout.

The sixteenth run's databases were lost with the old machine, so the final DEFs could not be compared byte for byte. Their sha1 sums in this run, for later comparison, are ``6a2e7df3ed64`` (release 1.1, variant ``eco``), ``3fcd5728c604`` (release 1.1.1, ``depth``) and ``c95f2bffc270`` (release 1.2, ``rev1``), each the first 12 digits.

Not checked in this run: a byte comparison of the layouts with the sixteenth run's, and the speed grade, which ``make signoff`` does not build.
