Second clock tree: balanced branches
====================================

Commit ``4641e7f``, ``make cts`` in ``build/flow`` on the second placement (``place_second.rst``). The flow's own figures load both corners; the figures in the table come from one corner loaded at a time, as sign-off reads them, with parasitics estimated from placement and the constraints of mode ``func``.

Cause
-----

At the global route of the first tree (``grt_first.rst``, run 4) the worst setup path launched from the array's load branch at 4.70 ns and was captured on the match branch at 2.56 ns, 2.1 ns of skew between two gated branches of ``clk_core``. At that tree the registers of ``clk_core`` already spread from 1.63 to 3.97 ns (slow). The tree builder balances the branches behind clock gates only by its own estimate:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 0 delay buffers

Fix
---

``flow/cts.tcl`` measures each register's clock arrival after the tree, groups the rising-edge registers of ``clk_core`` and ``ts_clk`` by the first clock gate above them (or by their leaf buffer where there is none), and puts delay cells ahead of each group that is more than 0.25 ns early against the 80th percentile of its clock, one round at a time. A leaf buffer that also drives other branches first gets a buffer of the group's own under it, so that only that group moves. Clock gates are not counted as registers. The port registers are balanced with the rest, in place of the two fixed delay cells of the first tree. Two more fixes from the first GDS's sign-off timing (run 5x of ``route_first.rst``) went in: each memory takes its clock from a buffer of its own beside its pins, a sibling of the nearest leaf of its gated clock (a memory's two pins on a register leaf had given 1.01 ns of clock slew there), and a clock buffer with more than 8 loads has them split under new buffers (two such roots drove 16).

Tool lines
----------

.. code-block:: text

   [INFO FLW-0048] clk_core: 5123 registers from 1.824 to 3.644 ns, target 3.283 ns
   [INFO FLW-0049] clk_core balance round 0: 90 branches delayed
   [INFO FLW-0049] clk_core balance round 1: 75 branches delayed
   [INFO FLW-0049] clk_core balance round 2: 40 branches delayed
   [INFO FLW-0049] clk_core balance round 3: 0 branches delayed
   [INFO FLW-0050] clk_core: 205 delay cells, branch means 3.038 to 3.616 ns
   [INFO FLW-0050] ts_clk: 7 delay cells, branch means 1.679 to 2.401 ns
   [INFO RSZ-0032] Inserted 937 hold buffers.

The first attempt counted clock gates as registers: their clock pins looked early, so delay went in ahead of the leaf buffers that drive the gates, and the array's branches rose to 5.1 ns. Excluding clock gates, and giving a shared leaf's group a buffer of its own, fixed that (tried on the first tree's database before this run).

Figures
-------

==============================================  ===================  ===================
figure (one corner at a time)                   first tree, run 2    second tree
==============================================  ===================  ===================
clk_core registers, slow (ns)                   1.63 to 3.97         2.93 to 3.64
clk_core registers, fast (ns)                   -                    1.47 to 1.95
ts_clk registers, slow (ns)                     -                    1.60 to 2.41
setup WNS slow / fast (ns)                      +0.34 / +2.46        +0.06 / +3.12
hold WNS slow / fast (ns)                       +0.03 / -0.04        +0.04 / +0.01
hold TNS slow / fast (ns)                       0.00 / -0.14         0.00 / 0.00
utilization (flow's figure)                     57%                  57%
==============================================  ===================  ===================

The worst setup path is now the BIST data register into a vote memory's ``A_BIST_DIN`` pins (+0.063 ns); this register drives all eleven memories. The flow's mixed-corner view still shows the depth outputs 2.62 ns short of hold, which one corner at a time does not.

Decision: global routing continues on this tree.
