Seventh whole sign-off run: SIGNOFF PASS
========================================

``make signoff ROUTE_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``20e5476`` with ``build/`` empty and an empty pending list. Against the fifth run it adds only the antenna gate sizing in the route stage (``4069a3e``, ``20e5476``). It took 2 h 07 min in all; DRC took 2,813 s of the ``signoff run``.

.. code-block:: text

   [INFO FLW-0094] route repair: 3 antenna rounds after the repair
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0099] antenna: place12376/A sg13g2_buf_1 to sg13g2_buf_2, ratio 1.050 of the limit
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0095] route repair: 1 cells sized for antenna, 0 nets still in violation
   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2813 s
   PASS  lvs          26 of 26 items passed
   SIGNOFF PASS binturong: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks PASS

Everything up to the last antenna round repeated the fifth run exactly (same thread count). The one net that the diode rounds left (ratio 209.99 against 200) was cleared by the larger buffer, and the incremental route ended with 0 violations. Every other figure equals the fifth run's to the digits shown in its record, apart from power (44.9633 against 44.9634 mW) and wire length; ``board_margins.tcl`` on this layout's final netlist and SPEF gives every row of the board timing sheet unchanged. ``lock`` reads N/A because ``make signoff`` runs in a clone that has no locked files beside it.

=====================================  ==================================  ==================================
figure                                 third run, ``a7bb8fc``              seventh run, ``20e5476``
=====================================  ==================================  ==================================
verdict                                SIGNOFF FAIL                        SIGNOFF PASS
setup WNS, func, slow / typ / fast     -0.059 / +2.385 / +2.792 ns         +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typ / fast       -0.139 / +0.218 / +0.086 ns         +0.121 / +0.218 / +0.093 ns
depth bus output hold, slow            -0.139 ns                           +1.784 ns
hold WNS shift, slow / typ / fast      +0.337 / +0.218 / +0.086 ns         +0.357 / +0.218 / +0.093 ns
slew pins over, slow / typ / fast      2 / 0 / 0                           0 / 0 / 0
antenna nets                           1 (ratio 322)                       0
clock slew, typical                    124.0 ps                            120.5 ps
DRC, counted / LVS                     0 / 26 of 26                        0 / 26 of 26
IR drop VDD / VSS                      0.28% / 0.23%                       0.28% / 0.25%
power on the workload                  45.06 mW                            44.96 mW
flat timing slow setup / hold          -0.059 / -0.139 ns                  +0.113 / +0.121 ns
flat timing fast setup / hold          +2.792 / +0.086 ns                  +3.013 / +0.093 ns
=====================================  ==================================  ==================================

The layout picture of this run is ``runs/signoff_seventh.png``. Per-clock insertion and skew at the rising sinks from flat timing (slow, fast): ``clk_core`` 2.659 to 3.529 ns (skew 0.870 ns), 1.164 to 1.685 ns (0.521 ns); ``ts_clk`` 1.614 to 2.026 ns (0.412 ns), 0.688 to 0.908 ns (0.220 ns); ``ring_clk`` 0.890 to 1.708 ns (0.818 ns), 0.383 to 0.726 ns (0.343 ns).

Not checked in this run: the pad ring's own rails (outside the IR run), the recommended ``Pad.fR`` markers (not counted by sign-off), and the timing of the repaired nets before sign-off's own extraction.

Release run
-----------

``signoff run signoff/binturong.toml -D work=<the seventh run's flow folder> -D variant=eco --release`` on the same layout, from the working checkout at ``bac10bc`` (design files equal to ``20e5476``, the fifth run's ``runs/signoff.csv``, and the locked limits beside it), took 1,392 s at six jobs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults
