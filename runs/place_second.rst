Second placement: nothing behind L1, rows clear of the memories
================================================================

Commit ``eb88563``, ``make place`` in ``build/flow`` on the synthesized netlist of the first synthesis (unchanged RTL). Figures at the slow corner with ideal clocks, from ``make place-checks`` and ``scripts/check_floorplan.py``.

What changed and why
--------------------

1. **Band behind L1.** The L1 trial (``floorplan_l1_trial.rst``) showed that global placement put about 4,000 array cells behind the upper line-buffer row, whose nets then had to cross L1 through its one 40 um channel or go round the core. The band now takes a hard blockage, with a 24 um slot under each depth pad in its top row for that pad's register.
2. **Scan branches at pad registers.** In the trial the depth outputs lost up to 0.80 ns, because each depth register's ``Q`` also fed the scan input of a register south of L1. The stitcher now puts a buffer beside every register that drives a pad and starts the scan branch there.
3. **Rows round the memories.** The kit's DRC of the first GDS (run 5x of ``route_first.rst``) gave three ``NW.b1`` markers, at the lower corners of both L1 memories. Each memory's NWell reaches its outline on every side, 0.225 um beyond the lower edge, and the rule asks 1.8 um of PWell between NWells of different nets. Tie and fill cells in the row below had come within that distance. ``flow/tapcell.tcl`` now ends the rows 3 um short of each memory on every side.

Tool lines
----------

.. code-block:: text

   [INFO FLW-0024] u_core.u_depth_out.depth_clk$_DFF_NN0_ fixed under the pad of depth_clk
   [INFO FLW-0005] scan_stitch: 5774 registers in 4 chains, 2 lockup latches, 0 synchronizer
                   stages moved off segment ends, 12 scan branches from pad registers buffered
   PASS macro backs: 0 cells (0 um2) besides pad registers in the 8 strips of at most 140 um behind macros
   PASS scan balance: longest and shortest differ by 0.1%, limit 5%
   64 passed, 0 failed

The same check on the first placement's database: ``FAIL macro backs: 3956 cells (58569 um2) besides pad registers``.

Figures
-------

==============================================  ===================  ===================
figure                                          first placement      second placement
==============================================  ===================  ===================
setup WNS, ideal clocks (ns)                    +0.55                +0.40
hold WNS, ideal clocks (ns)                     -0.63                -0.64
cells behind a memory (not pad registers)       3,956                0
estimated global-route wire, all nets           4.163 m              3.737 m
estimated overflow                              0                    0
utilization after detailed placement            52.9% (w/o repair)   54% (flow's figure)
scan chains                                     1,443 / 1,444        1,443 / 1,444
==============================================  ===================  ===================

The first placement's wire figure is the L1 trial's scratch global route; the second is the place-checks global route, both without pin access. The worst setup path at this placement runs from the ``rst_n`` pad to the reset pins of vote-lane registers (+0.40 ns); register to register the worst is +0.82 ns, from the core's reset synchronizer into the same lane. Both are left to the repair after the tree.

Decision: taken into the flow; the clock tree and global route continue on this placement (``cts_second.rst``).
