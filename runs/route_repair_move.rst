Route repair: the 82.3 um move
==============================

The route repair on the seventh run's layout (commit ``20e5476``) made 10 new or resized cells, and its legalization reported a maximum displacement of 82.3 um. The databases keep only final locations, so the repair was replayed in a scratch session on that run's ``5_1_grt.odb`` with the parasitics that the hook had written (``5_2_repair_slow.spef``, ``5_2_repair_fast.spef``), the same held nets, margins and locking. The replay reproduced the 82.3 um and the final site of nine of the ten cells. The tenth, ``wire18800``, is not on the path below and came out 12 um from its site in the run.

The cell
--------

``wire18803`` is an ``sg13g2_buf_8`` that ``repair_design`` added as a long-wire repeater. It takes ``result_count[5]`` from the register of vote lane 0 at (1212.04, 618.40) and drives 1,095 um of routed wire to ``_38479_/C`` (``nor4_1``) at (2258.94, 625.61). The resizer put it at (1278.72, 623.70), and the legalizer moved it to (1215.36, 642.60), 63.36 um west and five rows up.

Cause
-----

Nothing blocks the resizer's point. It lies in the lane channel, whose 20 rows are bounded by the hard halos of the vote memories above and below. Between x 1,260 and 1,460 um the cells already there take 98% of the row area, against 77% for the channel as a whole, and no row within 150 um east of the point has a gap of the buffer's 13 sites. The hook locks every unchanged cell, so the legalizer took the nearest existing gap, exactly 13 sites wide. The same stretch was 66% full after global placement and 71% after detailed placement. The clock tree stage filled it, with 60 ``buf_16`` clock buffers (mostly of the lanes' gated clocks), 93 ``dlygate4sd3_1`` hold cells and 9 load inverters. A scratch legalization that freed the neighbours within 10 um moved the buffer only 5.3 um but moved 19 routed cells, one of them by 60.7 um, so unlocking does not help.

Timing
------

Sign-off's reports list the five worst paths of each group and the worst slack of each endpoint. The endpoint of this path, ``u_core.u_depth_vote.result_count[5]$_DFF_PN0_/D``, is worst from other lanes (setup +5.859 ns at slow, hold +0.131 ns at fast). OpenSTA with sign-off's libraries, constraints, final database and SPEF of each corner, one corner per session, gave the worst path through the buffer:

=====  ===============  ================  ===============
mode   corner           setup slack (ns)  hold slack (ns)
=====  ===============  ================  ===============
func   slow_1p08V_125C  +6.301            +0.898
func   typ_1p20V_25C    +7.129            +0.519
func   fast_1p32V_m40C  +7.615            +0.298
shift  slow_1p08V_125C  +37.606           +0.898
shift  typ_1p20V_25C    +38.434           +0.519
shift  fast_1p32V_m40C  +38.920           +0.298
=====  ===============  ================  ===============

On placement estimates the move gains 0.040 ns of setup and loses 0.041 ns of hold at slow, since the buffer now sits next to its driver. Every path through the buffer keeps the margins above.

Change
------

``route_repair.tcl`` now names every new or resized cell that legalization moves by more than 20 um (FLW-0089), in one procedure that serves both the timing repair and the antenna gate sizing. On the replay the procedure gives the same locations as the code it replaced. The crowding of the lane channel after the clock tree is not changed here.

Not checked: the other nine cells' paths at sign-off, and a side finding of the replay. ``fanout18807`` (``buf_1``) drives only the four antenna diodes ``ANTENNA_52`` to ``ANTENNA_55`` over 454 um of wire, because the fanout split of ``repair_design`` counted the diodes as loads. It adds load to its driver's net and does no work.
