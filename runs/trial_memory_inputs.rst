Memory input buffers and tree moves, trial (stopped at global route)
====================================================================

A trial of the flow at commit ``bfa9a66`` (memory input buffers after global placement, the scan inputs' hold allowance), with the tree stage of ``cf17019`` (far tree buffers moved to their loads), from synthesis to global route in a scratch work folder, four threads. It was made to judge the three fixes for the misses of the second sign-off run before a whole run. It stopped at global route and decided two further fixes (``2e9e1db``, ``a7bb8fc``).

Tool lines
----------

.. code-block:: text

   [INFO FLW-0071] 218 memory input buffers on 87 nets shared by several memories
   [INFO RSZ-0034] Found 78 slew violations.            (placement repair)
   [INFO FLW-0072] clkbuf_5_15__f_u_core.u_depth_vote.g_lane\[2\].u_vote_lane.gated_clk_regs moved 719 um to the middle of its loads
   [INFO FLW-0072] clkbuf_3_5_1_ts_clk_p2c_regs moved 319 um to the middle of its loads
   [INFO RSZ-0032] Inserted 2307 hold buffers.          (tree stage)
   [INFO RSZ-0094] Found 12 endpoints with setup violations.   (global route, worst depth_valid, -0.130 ns)
   [WARNING DPL-0004] Placed in rows check failed (1).
    u_core.u_depth_out.depth_valid$_DFFE_PN0N_
   [ERROR DPL-0033] detailed placement checks failed.

Findings
--------

================================================  ==========================  ==========================
quantity (slow corner, one corner at a time,       tree of the third route     this trial's tree
estimated parasitics after the tree)               (``4e65c35``)               
================================================  ==========================  ==========================
setup WNS                                          +0.273 ns                   +0.473 ns
hold WNS                                           +0.162 ns                   +0.173 ns
slew and capacitance pins over                     67                          44
worst register clock pin slew (not a gate)         below 0.13 ns               0.281 ns, depth_clk register
tree buffers moved                                 -                           22
================================================  ==========================  ==========================

- The memory input buffers took the BIST broadcast nets off the list at the tree stage; the memory pins over their limit there were two address pins of line-buffer bank 1 (0.84 and 0.81 ns against 0.595) and six data pins of vote lanes 2 and 5 (up to 0.65 ns), before the repair at global route.
- The clock inverter of the falling-edge register that makes the forwarded ``depth_clk`` was legalized 208 um below that register, whose top-row slot the blockage behind L1 (``cb82b42``) had closed on both sides. Its clock pin then had 0.281 ns of slew at slow. On the layouts before that blockage, the inverter sat beside the register.
- The repair at global route sized ``depth_valid``'s register up, which then overlapped the blockage flush with its edge, and the legality check stopped the stage.
- The tree move also moved three buffers of the pad trees' register branches (names ending ``_p2c_regs``), against the comment of that commit, which meant to leave the pad trees alone.

Fixes decided here
------------------

- ``2e9e1db``: a cell that alone drives the clock pin of a fixed top-row register is fixed beside it, the blockage giving way; the pad trees' register branches are left in place.
- ``a7bb8fc``: the top-row blockage leaves two sites east of each register free, room for the next drive strength (one site wider) and for no buffer (the narrowest is four sites); the inverter goes beyond them. ``check_placement`` passes with the inverter so placed on this trial's tree database.

Not checked: this trial's global route, detailed route and sign-off; the whole run that follows is the check of all five fixes together.
