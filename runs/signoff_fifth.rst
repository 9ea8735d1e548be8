Fifth whole sign-off run: repair on the routed layout
=====================================================

``make signoff ROUTE_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``e079f53`` with ``build/`` empty. New against the third run: the setup margin of 0.5 ns and the tightened memory Liberty copies (``63ae981``), the ``depth_clk`` register's own driver and free sites beside the top-row registers (``4affa2d``), and the repair on the routed layout in the detailed router's session (``d3e1c05``). It read the pending list of the third run (four rows). It took 2 h 11 min in all; DRC took 2,633 s of the ``signoff run``. Its figures, written by ``--record``, are in ``runs/signoff.csv`` until a later run renews them.

.. code-block:: text

   [INFO FLW-0090] route repair before, slow: setup WNS 0.107 ns TNS 0.000 ns, hold WNS 0.122 ns TNS 0.000 ns
   [INFO FLW-0090] route repair before, fast: setup WNS 3.015 ns TNS 0.000 ns, hold WNS -2.415 ns TNS -23.493 ns
   [INFO FLW-0091] route repair before: 17 slew, 16 capacitance violations
   [INFO RSZ-0038] Inserted 9 buffers in 16 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0093] route repair: 10 new or resized cells
   [INFO ANT-0002] Found 45 net violations.   (then 9, then 3 after the diode rounds; 1 at the end)
   SIGNOFF FAIL binturong (not signed off): 25 passed; failed: slack, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical  fail pending/slew/*: nothing fails under the pending row binturong:electrical:slew/*: remove the row
   FAIL  slack  fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  slack  fail pending/output_hold/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  antenna  nets: 1 nets break an antenna rule: net18636 on Metal2 at place12376/A (ratio 209.99, at most 200.00)
   PASS  drc  3 of 3 items passed, 2633 s     PASS  lvs  26 of 26 items passed
   own checks PASS

Three of the third run's four misses are closed on this layout: setup at slow (+0.113 ns, a different path in vote lane 1), the depth bus hold at its pads (+1.784 ns at slow) and the memory input slews (0 pins over at any corner). ``slack`` and ``electrical`` failed only on their stale pending rows. The fourth miss moved: the ``depth_clk`` register's reset pin is clean, and one other net breaks the antenna rule, the same net as in the fourth run: from the hold delay cell ``hold18637`` to the memory input buffer ``place12376`` (``buf_1``) at the BIST address of a line-buffer memory, 181 um of Metal2, ratio 209.99 against 200. The diode rounds placed diodes beside the gate, and the router joined them above Metal2, where they do not count for that layer.

The repair on the routed layout found setup already met at slow (+0.107 ns on the extracted parasitics) and repaired 12 slew and 3 capacitance violations; the other slew and capacitance counts of FLW-0091 are pad pins toward the board, whose nets the hook holds. The fast corner's hold of -2.415 ns is the mixed-corner view of the forwarded ``depth_clk`` (both corners in one session), which sign-off, one corner at a time, reads as +1.775 ns.

Figures against the third run
-----------------------------

=====================================  ==================================  ==================================
figure                                 third run, ``a7bb8fc``, clean       fifth run, ``e079f53``, clean
=====================================  ==================================  ==================================
setup WNS, func, slow / typ / fast     -0.059 / +2.385 / +2.792 ns         +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typ / fast       -0.139 (depth outputs) / +0.218 /   +0.121 / +0.218 / +0.093 ns
                                       +0.086 ns
depth bus output hold, slow            -0.139 ns                           +1.784 ns
hold WNS shift, slow / typ / fast      +0.337 / +0.218 / +0.086 ns         +0.357 / +0.218 / +0.093 ns
slew pins over, slow / typ / fast      2 / 0 / 0 (memory inputs)           0 / 0 / 0
capacitance, fanout pins over          0                                   0
clock slew, typical                    124.0 ps                            120.5 ps
antenna nets                           1 (ratio 322)                       1 (ratio 209.99)
DRC, counted                           0                                   0
LVS                                    26 of 26                            26 of 26
IR drop VDD / VSS                      0.28% / 0.23%                       0.28% / 0.25%
power on the workload                  45.06 mW                            44.96 mW
routed wire length                     3.28 m                              3.29 m
utilization (sign-off's figure)        58.1%                               58.2%
clock skew / port skew (sign-off)      1.418 / 0.513 ns                    1.521 / 0.457 ns
=====================================  ==================================  ==================================

Decision
--------

An input that the diode rounds leave in violation is sized up within its cell family until its ratio is at most 90% of the limit, and its nets are routed again in the same session (``4069a3e``): on this run's routed database the step picks ``buf_2`` for ``place12376`` (gate area 0.2132 against 0.1807 um2, ratio 209.99 to 178), legalizes it in place, and ``check_antennas`` then counts 0. The path through it has 1.269 ns of hold at slow and 0.383 ns at fast, so the larger buffer costs no hold. The pending list was emptied for the next run (``6b7c04d``).

Not checked: the timing of the nets that the hook's repair rerouted before sign-off's own extraction (sign-off's figures above are after it).
