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

The figures are averages over the workload run at the typical corner, and estimates. At 3.6 V the load part grows by 9%. While a frame is sent the north pairs carry about 6.5 mA together, worked out by hand from the check's figures and not tested by it. The I/O rails inside the pad cells (the IOVSS rail of ``sg13g2_IOPadIOVss`` is 5 um wide on TopMetal2) are not checked. The south core supply pads carried only 0.02 to 0.06 mA in the IR run, against 5.5 to 8.7 mA at the east and west pads. The analysis and the fix follow.

Later analysis: the south pads
------------------------------

On the final database of the third sign-off run (commit ``a7bb8fc``), the special wires of VDD and VSS were counted where they cross the gap between the core ring and the pad ring. The ring joins the pad ring's supply rails only on the east and west edges: 10 VDD and 10 VSS straps on TopMetal2 to the east pads, 8 VDD and 18 VSS to the west pads, and none on the south or north edge. A scratch run of the flow's grid script on that run's floorplan gave the same straps, with and without ``-connect_to_pad_layers {TopMetal1 TopMetal2}`` on the ring. The south VDD and VSS pads therefore reach the core only through the pad ring's own rails around the corners, which explains their 0.02 to 0.06 mA. Static drop stays at 0.28% with the four east and west pairs, but the south pairs add almost nothing to the supply. pdngen does not make the south straps because each would cross a pad rail of the other supply on its own layer: the ring's south side runs on TopMetal2 with VDD outside, and the pad rails run on TopMetal1 with VSS innermost.

Straps to every core supply pad
-------------------------------

From commit ``ce4cf49`` the floorplan stage runs ``flow/pad_straps.tcl`` after pdngen. It finds every ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` cell, the inner rail of its net in the pad and the side of the core ring facing it, and draws one strap across the gap, at least 10 um in from the pad's edges. The strap takes the top metal on which no shape of the other supply crosses it, in the widest free span with 5 um of clearance, and TopVia2 arrays join it to the rail or the ring where they lie on the other metal, clear of the arrays that pdngen already placed there. On the south edge the VDD straps run on TopMetal2 from the VDD pad's own TopMetal2 rail to the outer ring, and the VSS straps on TopMetal1 from the innermost pad rail to the inner ring, between the core's TopMetal1 straps. The east and west pads get TopMetal2 straps.

The first version made each strap as wide as its free span, 25 to 60 um. The eighth sign-off run (commit ``7002323``) failed DRC on the ten straps wider than 30 um, which the kit allows only with slits (``Slt.c.TM1``, ``Slt.c.TM2``). From commit ``74d9db2`` every strap is 25 um wide, centred in its span. ``make padring-drc`` now keeps the supply wiring between the core and the pads and runs the deck's extra rules, which hold the slit rules. It gives the 10 slit markers on the eighth run's floorplan and none on the 25 um straps. Both give the same recommended markers as the floorplan without straps (``Pad.fR``, ``Pad.d1R`` and ``Pad.kR`` at the bond pads, 12 ``metal1_pin_Offgrid`` markers of the pad cells). A still earlier draft placed its via arrays over pdngen's where the core straps meet the ring, and gave 2,424 ``TV2.b`` markers.

The currents below are from sign-off's IR run and ``check_pad_current.py``. Before is the seventh sign-off run (commit ``20e5476``). The eighth run repeated the seventh's placement, tree, routes and repairs with the wide straps. After is the tenth run (commit ``74d9db2``), whose figures equal the ninth run's on the same commit.

===================  ======  ==========  ==============  =========
pad                  net     before      wide straps     after
===================  ======  ==========  ==============  =========
u_pad_east_vdd_0     VDD     6.01 mA     3.57 mA         3.49 mA
u_pad_east_vdd_1     VDD     8.74 mA     5.64 mA         5.96 mA
u_pad_south_vdd_0    VDD     0.02 mA     5.27 mA         4.96 mA
u_pad_south_vdd_1    VDD     0.02 mA     5.21 mA         5.00 mA
u_pad_west_vdd_0     VDD     5.55 mA     3.37 mA         3.48 mA
u_pad_west_vdd_1     VDD     6.23 mA     3.50 mA         3.67 mA
u_pad_east_vss_0     VSS     7.17 mA     3.16 mA         3.40 mA
u_pad_east_vss_1     VSS     6.09 mA     5.90 mA         6.05 mA
u_pad_south_vss_0    VSS     0.06 mA     5.23 mA         4.20 mA
u_pad_south_vss_1    VSS     0.03 mA     4.10 mA         4.17 mA
u_pad_west_vss_0     VSS     6.82 mA     3.74 mA         4.08 mA
u_pad_west_vss_1     VSS     6.38 mA     4.43 mA         4.66 mA
static drop, VDD     -       3.36 mV     2.05 mV         2.12 mV
static drop, VSS     -       2.95 mV     2.13 mV         2.21 mV
pad current check    -       pass        pass            pass
===================  ======  ==========  ==============  =========

The south pads now carry a share of the same order as the east and west pads, and every pad stays under 1% of its limit of 1,120 mA. The drop falls by about a third on both rails, since the core ring is now fed on three sides. The four south pads carry a little less through the 25 um straps than through the wide straps (18.33 mA in all against 19.81 mA), and the drop is 0.07 mV higher on VDD and 0.08 mV on VSS than with the wide straps.
