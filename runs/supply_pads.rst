Supply pad currents
===================

The pad current check covered the six core supply pairs only, from the currents of sign-off's IR run. The eight I/O supply pads were outside that run and were not checked against the technology LEF's DC limits, although the specification asks for every supply pad. The check now adds the current of every output pad switching into its board load at the toggle rates of the workload case, and the pad cells' own current.

Method
------

Each output's board load is the larger of the limits' ``load_ff`` and the SDC's ``set_load`` (10 pF for every output). Its toggle rate is sign-off's activity annotation of the ``workload_room_scene`` run (661 us), in which ``depth_clk`` toggles 114.98 million times a second (57.5 MHz). Each rising edge draws C V from IOVDD, so a port draws C V f / 2 at toggle rate f. The pad cell's own current is its ``iovdd`` internal energy at that load and its leakage, from the kit's typical pad Liberty, at the 3.3 V of its voltage map. The current of each pad cell is shared evenly by the IOVDD pads, and by the IOVSS pads, of its own edge. An output on an edge without I/O supply pads (east) is charged in full to both neighbouring edges. The limit is the technology LEF's ``DCCURRENTDENSITY AVERAGE`` of 16 mA/um on TopMetal2 over the 70 um of the pad pin at its bond edge, 1,120 mA, the same rule as for the core pads.

Results
-------

Layout of commit ``6598087`` (ECO round 2, the first sign-off run):

===========  ====  ========  ===================================  ===============
Supply       Pads  All pads  Largest pad                          Share of limit
===========  ====  ========  ===================================  ===============
VDD          6     26.32 mA  8.66 mA (``u_pad_east_vdd_1``)       0.8%
VSS          6     26.32 mA  7.11 mA (``u_pad_east_vss_0``)       0.6%
IOVDD        4     3.96 mA   1.98 mA (both north pads)            0.2%
IOVSS        4     3.96 mA   1.98 mA (both north pads)            0.2%
===========  ====  ========  ===================================  ===============

``depth_clk`` takes 2.76 mA of the I/O current (1.90 mA into its board load, 0.87 mA in its pad cell), the eight data bits 1.20 mA. Sign-off's power report gives 2.847 mW for the ``depth_clk`` pad, 0.863 mA at 3.3 V, against the check's 0.866 mA. The south I/O supply pads carry no current, since no output sits on that edge.

The check fails on an over-limit input (``tests/cases/pad_current_io_over.tcl``, ``depth_clk`` at 1e11 toggles a second: 1,202 mA on each north pad) and on an activity file without ``depth_clk`` (``tests/cases/pad_current_no_depth_clk.tcl``).

Not checked
-----------

The figures are averages over the workload run at the typical corner, and estimates. At 3.6 V the load part grows by 9%. While a frame is sent the north pairs carry about 6.5 mA together, worked out by hand from the check's figures and not tested by it. The I/O rails inside the pad cells (the IOVSS rail of ``sg13g2_IOPadIOVss`` is 5 um wide on TopMetal2) are not checked. The south core supply pads carry only 0.02 to 0.06 mA in the IR run, against 5.5 to 8.7 mA at the east and west pads, which was not analysed.

Later analysis: the south pads
------------------------------

On the final database of the third sign-off run (commit ``a7bb8fc``), the special wires of VDD and VSS were counted where they cross the gap between the core ring and the pad ring. The ring joins the pad ring's supply rails only on the east and west edges: 10 VDD and 10 VSS straps on TopMetal2 to the east pads, 8 VDD and 18 VSS to the west pads, and none on the south or north edge. A scratch run of the flow's grid script on that run's floorplan gave the same straps, with and without ``-connect_to_pad_layers {TopMetal1 TopMetal2}`` on the ring. The south VDD and VSS pads therefore reach the core only through the pad ring's own rails around the corners, which explains their 0.02 to 0.06 mA. Static drop stays at 0.28% with the four east and west pairs, but the south pairs add almost nothing to the supply. This is not fixed; a fix would add straps from the ring's south and north edges to the pad rails (TopMetal1, which runs upright) and needs a new floorplan stage and a DRC check of the pad ring gap.

