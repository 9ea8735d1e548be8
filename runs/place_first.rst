First placement of the full chip
================================

``make place place-checks floorplan-check`` at commit ``949ac0a``, from a clean build directory on 4 cores, in about 14 minutes.

Floorplan
---------

The generator sized the core from the macros' LEF (1.153 mm2) and the synthesized cell area (0.564 mm2) at 52% starting utilization: 3,041.76 x 1,088.64 um (3.311 mm2, 288 rows), in a die of 3,762 x 1,812 um (6.817 mm2). The vote block holds banks 0 to 2 facing south over banks 3 to 5 facing north across a 160 um lane channel. Line-buffer row L0 (banks 0 to 2) faces north into a 310 um array band, and L1 (banks 3 and 4) faces south from the east end.

Placement
---------

Routability-driven global placement never reached its congestion target and cost wire length and slack, so it was turned off:

=============================  ==========  ==================  ===============
global placement               time        global-route usage  setup WNS slow
=============================  ==========  ==================  ===============
routability-driven             314 s       11.8%               -0.37 ns
routability off (kept)         254 s       11.2%               +0.55 ns
=============================  ==========  ==================  ===============

.. code-block:: text

   worst slack max 0.55
   worst slack min -0.63
   Total          4481589        501666           11.19%             0 /  0 /  0
   [INFO FLW-0031] placement checks passed

Clocks are ideal at this stage. The worst hold figure (-0.63 ns) is on SRAM address and data inputs, which get hold padding after the clock tree. Utilization is 54.2% placed (52.9% without the flow's repair buffers).

Vote lanes (review finding 6)
-----------------------------

Of the 1,302 named lane cells (registers and their clock gates), 1,229 (94.4%) lie inside the 160 um channel and the farthest lies 38 um outside it. The vote memory read path, from clock to DOUT into its register, has +0.96 ns at the slow corner with ideal clocks, against about 1.3 ns that the plan leaves after derate, uncertainty and setup. The read registers sit at a median 55 to 68 um from their pins.

Left open: the timestamp capture and the FIFO were placed in the array band, about 350 um from their pads, with 2.86 ns of slack on the timestamp inputs. The west part of the core is left empty. The clock tree, routing and sign-off come next.

.. image:: place_first.png
