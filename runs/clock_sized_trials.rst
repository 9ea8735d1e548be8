Sized clock tree and scan order, trials
=======================================

The trials ran the flow from release 1.0.1's placement (the tenth run's ``3_place.odb``) in scratch folders, through the clock tree and global route, with ``CLOCK_PLAN=sized`` and the scripts of each step. Trial A re-ran placement too, since the scan order changes there. The figures come from ``scripts/clock_report.tcl`` on each ``5_1_grt.odb``, with parasitics estimated from the global route, one corner at a time, and from the flow's own report of that stage. Release 1.0.1's own ``5_1_grt.odb`` was measured the same way. Every setup figure is the flow's. The flow still reads the depth outputs about 4 ns short of hold, as in every run before, because with both corners loaded the forwarded ``depth_clk`` takes the slow latency at fast (clock tree, first record).

Builder settings
----------------

The tree builder was first run alone on that placement, without ``cts.tcl``. Its choice of buffer for characterization, ``sg13g2_buf_16``, went away when it was given a list:

.. code-block:: text

   release 1.0 settings          sg13g2_buf_16 1699 (77,067 um2) and dummy loads
   list buf_2/4/8, root buf_8    sg13g2_buf_8 1364 (32,173 um2) and dummy loads
   + gate feeds within 100 um,   sg13g2_buf_8 1301 (30,687 um2)
     no dummy loads

Without the 100 um repeater spacing the trees are shallower, and the latest register of ``clk_core`` comes in at 3.12 ns instead of 3.83 ns (placement estimate). ``-balance_levels`` changed nothing, and a 4x root buffer or 4x sink buffers made the latest register 0.9 to 1.1 ns later. The builder still gives each gate its own tree, so on its own the registers of ``clk_core`` spread over 2 ns.

Trials
------

======  ===========================================================  ==============  ==========  ===============  =========  ==========
trial   change                                                       clock cells     hold cells  spread s/f         setup      cell area
======  ===========================================================  ==============  ==========  ===============  =========  ==========
1.0.1   release (tenth run's global route)                           84,952 um2      2,514       0.942 / -        +0.166     775,143
A       builder settings above; delay ahead of each gate to the      32,950 um2      1,749       1.093 / -        +0.486     710,332
        latest branch; scan chains by gate; ``buf_2`` as fine step
B       delay under the gate, ahead of the registers' first buffer   33,013 um2      1,641       0.406 / 0.178    +0.489     708,730
C       B and each leaf more than 0.12 ns ahead of the 95th          35,078 um2      1,647       0.343 / 0.216    +0.493     not kept
        percentile trimmed
D       C, vote memories under their branch's first buffer, hold     34,123 um2      650         0.402 / 0.234    +0.504     692,751
        margin 0.10 ns
E       D with leaves trimmed to the latest register                 stopped         -           -                -          -
F       D with subtree balancing in place of the leaf trim, then     33,782 um2      686         0.379 / 0.200    +0.431     693,023
        the branches balanced again
G       F with each leaf whose registers span more than 400 um       33,770 um2      720         0.392 / 0.210    +0.375     693,485
        cloned beside it, one copy per set of nearby registers
H       G with a ``sg13g2_buf_8`` beside each clock gate, driving    35,034 um2      711         0.361 / 0.174    +0.468     694,636
        all of the gate's loads
======  ===========================================================  ==============  ==========  ===============  =========  ==========

In A, delay at a gate's clock pin also moved the gates nested under it (the MBIST gate and four vote lanes have such gates), and those ended 0.8 ns past the others (branch means 3.350 to 4.254 ns at the tree). From B on, the delay goes in between the gate and the first buffer of its registers, and the branch means at the tree lie within 0.11 ns (3.347 to 3.452 ns). The scan hold cells fell from 1,241 to about 100 with the chains ordered by gate. Of the links that still have hold cells, only 18 to 23 change gate.

The hold cells at the memory inputs stayed near 830 until D. The memories' inputs hold for up to 1.1 ns at slow, and their clock buffers were siblings of register leaves. In D the six vote memories take their clock under the first buffer of their lane's tree, 208 to 433 um from their pins, which clocks them 0.47 to 0.51 ns ahead of the mean of their lane's registers. The five line-buffer memories found no free place there and stay at leaf level. Memory hold cells fell to 395. The hold margin before routing went from 0.15 to 0.10 ns. It was 0.15 ns because the estimate had missed 0.18 ns of skew between branches (hold margin record). The branches are now balanced by construction, and the repair on the routed layout repairs what is left on extracted parasitics. Functional hold cells fell from 579 to 191 with it. This has to be confirmed by sign-off, which no trial reached.

In E the trim to the latest register put 962 cells on the leaves of ``clk_core``, so it was stopped at the tree and the trim stays at the 95th percentile. The spread at slow in D is 0.40 ns, above the 0.35 ns target. The latest registers are single late leaves of the ungated branch (3.546 ns) and of the array's bound branch (3.510 ns). The trim only delays early leaves, so it cannot help these.

In F each tree buffer whose latest register is more than 0.1 ns early against the latest register under a sibling buffer is delayed by the difference, and the branches are then balanced again on their means. This took 18 cells on ``clk_core`` and 6 on ``ts_clk`` where the leaf trim took 84, and the spread at slow fell to 0.379 ns (1% to 99%: 3.291 to 3.511 ns). The earliest register (3.169 ns) lies in the array's load branch, which still spans 3.169 to 3.468 ns, because the subtree balancing compares the latest registers of siblings and leaves a subtree with early and late leaves alone. The latest (3.548 ns) is under ``_63485_``, a gate nested in vote lane 5.

G answers the clock slew miss of the first whole run of D (``signoff_eleventh.rst``): a leaf of ``ts_clk`` drove registers from x = 1,415 to 2,821 um, and the reset synchronizer at the far end saw 192 ps of clock slew at typical against 150. Thirteen leaves spread over more than 400 um are now cloned on their parent's net, so their registers keep the leaf's depth. A first version inserted buffers under the 169 leaves spread over more than 150 um, which added a stage to them and made the subtree balancing delay 320 subtrees, so it was dropped.

H answers the spread of that run. After routing, the vote lanes and the gates nested in them came out 0.25 to 0.32 ns earlier than the tree's estimate, the other branches 0.13 to 0.17 ns. The lane gates, ``sg13g2_slgcp_1``, drove 0.13 pF each on the estimate with an output slew of 0.80 ns, and the estimate's error is largest on such a weak stage. In H every gate drives one buffer beside it. At the tree the latest branch mean fell from 3.55 to 3.36 ns. Whether the lanes now keep their place after routing is not known until a routed layout of H is extracted. H was also routed in its scratch folder, and the route repair's own extraction after detailed routing read setup at slow at -0.085 ns on ``write_data[5]`` of vote lane 1, repaired to +0.066 ns, below release 1.0.1's +0.113 ns. Its layout was not finished or extracted for sign-off, so the spread after routing is not known.

.. code-block:: text

   [INFO FLW-0090] route repair before, slow: setup WNS -0.085 ns TNS -0.085 ns, hold WNS 0.148 ns TNS 0.000 ns
   [INFO FLW-0093] route repair: 17 new or resized cells
          final |       0 |       0 |        1 |      0 |     0 |    +0.0% |    0.066 |        0.0 |        0.0 |      0 | u_core.u_frame_control.bist_pending$_DFF_PN0_/D

In H a top buffer of ``ts_clk`` (``clkbuf_0_ts_clk_p2c``) drives 0.56 pF with 0.45 ns of slew at slow on the estimate, which was not looked into.

Trial H after routing
---------------------

H was routed and finished in its scratch folder from its own global route (detailed route at 8 threads), and ``scripts/clock_report.tcl`` then read its ``6_final.odb`` with the flow's final SPEF of each corner. The run was not signed off, so sign-off's power and checks were not read.

.. code-block:: text

   clk_core: 5123 rising-edge registers, 2.789 to 3.266 ns, 1% 2.913 ns, 99% 3.133 ns, spread 0.476 ns   (slow)
   clk_core: 5123 rising-edge registers, 1.167 to 1.381 ns, 1% 1.172 ns, 99% 1.310 ns, spread 0.214 ns   (fast)
   branches: 68 groups of registers by clock gate or pad and edge, rising-edge means from 0.836 to 3.087 ns
   hold cells: 711 cells, 11610.6 um2: port 64, memory 407, scan 9, functional 231

The eleventh run's layout (D) gave 0.591 ns at slow, 1% to 99% 2.802 to 3.203 ns. In H the means of the branches of ``clk_core`` lie from 2.939 to 3.087 ns at slow, so the buffer beside each gate kept the branches together after routing. What is left is the spread inside the large branches: the ungated branch at the clock pad (376 registers, 2.895 to 3.266 ns), the array's load branch (1,010 registers, 2.789 to 3.064 ns) and its match branch (231 registers, 2.886 to 3.135 ns). The latest registers, the vote block's result registers at y = 650 um, hang under four leaves that a buffer of the ungated tree drives from y = 1,100 um; that last stage alone takes 0.34 ns at slow. How late the estimate before routing put that stage was not read.

Setup at slow on the flow's final SPEF is +0.065 ns, from vote lane 5's ``update_valid`` to ``frame_control``'s ``bist_pending``. The same path on the eleventh run's layout has +1.068 ns, with the same cells: three single-drive cells (``nand2_1``, ``nor3_1``, ``nand3b_1``) drive 92, 62 and 121 fF of routed wire in H against 66, 48 and 105 fF there, with output slews up to 1.71 ns, and the path is 1.0 ns longer; the launch clock is 0.12 ns later. The route repair stopped at +0.066 ns because its margin is 0.03 ns. From ``b3562f6`` the sized plan's route repair aims at +0.15 ns.

Trial J: far registers and the top row
--------------------------------------

Trial H's routed layout would not pass sign-off's clock slew limit (150 ps at typical). The flow has no typical corner, so the clock pins were read at slow on the final SPEF with ``board_margins.tcl``'s setup: release 1.0.1's worst register was 0.166 ns there against its signed 120.5 ps, and the eleventh run's 0.279 ns against its failing 191.9 ps, so the limit lies near 0.21 ns at slow. Trial H had 0.291 ns at vote ``result_valid`` and 0.287 ns at line buffer 4's ``expect_last``, which a buffer of the ungated tree at y = 1,081 um drove 495 and 595 um away, and 0.212 to 0.216 ns at three depth output registers, whose leaf (a copy made by trial G) placement had moved 200 um below them out of the top row's blockage. The placement estimate had read the first two at 0.16 ns only.

J adds two steps to H, after the copies of spread leaves and before the balancing: each set of registers more than 250 um from its tree buffer gets a ``sg13g2_buf_4`` of its own at its middle (9 buffers), and a buffer whose loads are all registers fixed in the top row is fixed in that row at the free site nearest their middle, the blockage giving way (3 buffers). The subtree balancing puts no delay cell ahead of such a buffer: in a first version it did, and placement moved that ``sg13g2_buf_2`` away, so that it drove 0.19 pF back to the depth leaf and made it 0.55 ns late. At the tree the clock pins' worst slew on the placement estimate is now 0.175 ns at ``match_vote_ok``, which trial H's routes gave 0.171 ns; the three pins above no longer stand out. At global route (clock report, estimated parasitics):

.. code-block:: text

   all: 1609 cells, 35491.5 um2 (buffers 1533, inverters 1, delay cells 75), 62 clock gates
   clk_core: 5123 rising-edge registers, 3.088 to 3.468 ns, 1% 3.185 ns, 99% 3.419 ns, spread 0.380 ns   (slow)
   clk_core: 5123 rising-edge registers, 1.236 to 1.421 ns, 1% 1.280 ns, 99% 1.396 ns, spread 0.184 ns   (fast)
   701 cells, 11447.3 um2: port 66, memory 395, scan 7, functional 233
   global route setup WNS 0.505 ns

Trial I: leaf trim on the routes (stopped)
------------------------------------------

The spread that trial H kept after routing lies inside the large branches, where the estimates before routing miss the long wires of the builder's subtrees. Trial I trimmed leaves on the routed layout instead, in the route repair's session on its extracted parasitics: each leaf whose earliest register came more than 0.30 ns before the latest register of ``clk_core`` got one delay cell ahead of it (``sg13g2_buf_2`` or a ``dlygate4sd`` cell, the shortest that reached the aim without taking any of its registers past the latest), made by database edits, since ``insert_buffer`` stopped that session with a floating-point exception in the detailed placer (``pointOffMacro``). It ran on trial H's global route in a scratch folder at 6 threads.

.. code-block:: text

   [INFO FLW-0100] route leaf trim clk_core round 0: latest 3.432 ns, 175 leaves delayed
   [INFO FLW-0100] route leaf trim clk_core round 1: latest 3.434 ns, 53 leaves delayed
   [INFO FLW-0101] route repair: 228 clock leaves trimmed
   [ERROR EST-0104] inconsistent parasitics state

On the late arrivals at slow, with the 5% derate of the constraints, the aim took 228 delay cells, more than the 75 delay cells and 84 ``sg13g2_buf_2`` cells of trial H's whole clock network, and the session then stopped on the parasitics of the new nets. The trial was not pursued and its code was not kept. It counts as the third attempt at the spread, after the branch balancing and leaf trim of the eleventh run (0.591 ns) and trial H's gate buffers and subtree balancing (0.476 ns).

Decision: D became ``CLOCK_PLAN=sized`` (``86dfa3a``) and was run as a whole from a clean checkout (eleventh run). F, G and H then replaced it in the flow, G and H after that run, and with the route repair's setup aim of +0.15 ns (``b3562f6``) the sized plan became the flow's default (``855799d``). The twelfth run of that default was stopped after its tree, when trial H's routes showed the clock slews of trial J, and J went into the flow (``1ef6820``). The thirteenth run of ``1ef6820`` signed off and is release 1.1 (``signoff_thirteenth.rst``). With ``CLOCK_PLAN=flat`` the placement and clock tree stages were re-run from release 1.0.1's floorplan at ``86dfa3a``, ``cdc00a5`` and ``1ef6820``, and each time the tree's database written as DEF was identical to release 1.0.1's byte for byte. After the release, the top-row fixing of the clock tree stage was made one procedure; with it the tree's database written as DEF is byte-identical to the thirteenth run's with ``CLOCK_PLAN=sized`` and to release 1.0.1's with ``CLOCK_PLAN=flat``.

Not checked: the workload power of any trial, since sign-off's power needs the routed layout. Timing beyond the flow's setup figure and the clock report's arrivals was not read. The line-buffer memories' hold cells were not counted apart from the vote memories'.
