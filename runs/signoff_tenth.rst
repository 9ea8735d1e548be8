Tenth whole sign-off run: SIGNOFF PASS, release 1.0.1
=====================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``74d9db2`` with ``build/`` empty, exactly as the README gives it, at the documented command's own thread counts: detailed route and ECO at 8 threads (``ROUTE_CORES``), ``signoff run`` with 8 jobs (``SIGNOFF_CORES``), the views at one thread and the other flow stages at 4. The locked limits and testbench were copied beside the clone, so ``lock`` was judged. It repeats the ninth run (same commit, same thread counts), whose layout was lost with its machine. It took 2 h 20 min 44 s, DRC 2,861 s of it, and ``make`` ended with exit status 0. ``runs/signoff.csv`` came out of ``--record`` unchanged, since its 15 figures equal the seventh run's to the digits it keeps.

.. code-block:: text

   [INFO FLW-0090] route repair before, slow: setup WNS 0.107 ns TNS 0.000 ns, hold WNS 0.122 ns TNS 0.000 ns
   [INFO FLW-0092] route repair: 16 nets into output pads held
   [WARNING FLW-0089] route repair: wire18802 (sg13g2_buf_8) moved 28.0 um in legalization
   [WARNING FLW-0089] route repair: wire18803 (sg13g2_buf_8) moved 82.3 um in legalization
   [WARNING FLW-0089] route repair: fanout18804 (sg13g2_buf_1) moved 41.6 um in legalization
   [WARNING FLW-0089] route repair: load_slew18805 (sg13g2_buf_8) moved 27.1 um in legalization
   [INFO FLW-0093] route repair: 10 new or resized cells
   [INFO FLW-0094] route repair: 3 antenna rounds after the repair
   [INFO FLW-0099] antenna: place12376/A sg13g2_buf_1 to sg13g2_buf_2, ratio 1.050 of the limit
   [INFO FLW-0095] route repair: 1 cells sized for antenna, 0 nets still in violation
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  clocks       22 of 22 items passed, 194 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  lvs          26 of 26 items passed, 975 s
   PASS  drc          3 of 3 items passed, 2861 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS binturong: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS utilization: 53.0% without the flow's repair buffers, band 49% to 55% around the specification's 52%
   PASS scan shift
   pad current: PASS (0 failed)
   own checks PASS

Against the seventh run
-----------------------

The route repair, the diode rounds (45, 9 and 3 nets) and the antenna sizing repeated the seventh run's line for line, and the router ended with 0 violations. The straps lie outside the signal routing, so every timing, electrical and power figure that the seventh run's record gives is unchanged; only the supply figures moved. Three rows are not in the seventh run's record; the fifth run's record gives the same clock and port skew (1.521 / 0.457 ns).

=====================================  ==================================  ==================================
figure                                 seventh run, ``20e5476``            tenth run, ``74d9db2``
=====================================  ==================================  ==================================
verdict                                SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29 passed (lock)
setup WNS func, slow / typ / fast      +0.113 / +2.746 / +3.013 ns         +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typ / fast       +0.121 / +0.218 / +0.093 ns         +0.121 / +0.218 / +0.093 ns
setup WNS shift, slow / typ / fast     not in its record                   +15.087 / +16.591 / +17.479 ns
hold WNS shift, slow / typ / fast      +0.357 / +0.218 / +0.093 ns         +0.357 / +0.218 / +0.093 ns
depth bus output hold, slow            +1.784 ns                           +1.784 ns
slew, capacitance, fanout pins over    0 at every corner                   0 at every corner
clock slew, typical                    120.5 ps                            120.5 ps
clock skew / port skew (sign-off)      not in its record                   1.521 / 0.457 ns
antenna nets                           0                                   0
DRC, counted / LVS                     0 / 26 of 26                        0 / 26 of 26
static IR drop VDD                     0.28% (3.36 mV)                     0.18% (2.12 mV)
static IR drop VSS                     0.25% (2.95 mV)                     0.18% (2.21 mV)
core supply pad current, south         0.02 to 0.06 mA                     4.17 to 5.00 mA
core supply pad current, east / west   5.55 to 8.74 mA                     3.40 to 6.05 mA
I/O supply pad current, largest        1.98 mA                             1.98 mA
power on the workload (estimate)       44.963 mW                           44.963 mW
clock / register / logic / memory      not in its record                   15.62 / 9.92 / 3.29 / 3.03 mW
pad cells                              13.09 mW                            13.09 mW
cell area                              775,759 um2                         775,759 um2
flat timing slow setup / hold          +0.113 / +0.121 ns                  +0.113 / +0.121 ns
flat timing fast setup / hold          +3.013 / +0.093 ns                  +3.013 / +0.093 ns
=====================================  ==================================  ==================================

The currents of each of the twelve core supply pads, before and after, are in ``supply_pads.rst``. Per-clock insertion at the rising sinks from flat timing is the seventh run's: ``clk_core`` 2.659 to 3.529 ns at slow (skew 0.870 ns) and 1.164 to 1.685 ns at fast (0.521 ns). ``scripts/board_margins.tcl`` on this run's final netlist and SPEF, at slow and fast, in both modes and at clk_core high phases of 45%, 55% and 70.4% to 70.6%, gives every margin of the board timing sheet unchanged. The layout picture of this run equals the seventh run's byte for byte (``signoff_seventh.png``), since it hides the supply wiring.

Not checked in this run: the pad ring's own rails (outside the IR run, which feeds each rail at its six pad pins), the recommended ``Pad.fR``, ``Pad.d1R`` and ``Pad.kR`` markers (899 ``Pad.fR`` markers inside the kit's cells, not counted by sign-off), the SRAMs' timing beyond their abstract model, and the timing of the repaired nets before sign-off's own extraction.

Release run
-----------

``signoff run signoff/binturong.toml -D work=<this run's flow folder> -D variant=eco --release -j 8`` on this run's layout, from the same clone (``74d9db2``, with the locked files beside it and ``runs/signoff.csv`` as ``--record`` left it), took 19 min 34 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  lvs          26 of 26 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1165 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the 15 figures with ``runs/signoff.csv``, which holds the same values as the seventh run's. The release run's DRC leaves out the deck's extra rules, which hold the slit rules; the ``make signoff`` run above ran them (2,861 s) and counted 0, and ``make padring-drc`` runs them on the pad ring.
