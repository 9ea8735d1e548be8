Third whole sign-off run, from a clean checkout
===============================================

``make signoff ROUTE_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``a7bb8fc`` with ``build/`` empty: synthesis, floorplan, placement with the memory input buffers, the tree with the far tree buffers moved and the depth_clk inverter fixed beside its register, global route, detailed route at twelve threads, the ECO stage's database fixes, finishing, GDS with seal ring and fill, ``signoff run``, the own checks and the views. It read the pending list of the second run (three rows). It took 4 h 01 min in all; the detailed route's first pass took 2,854 s at twelve threads, and DRC 5,463 s of the ``signoff run``.

.. code-block:: text

   SIGNOFF FAIL binturong (not signed off): 24 passed; failed: antenna, slack, clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  antenna  fail nets: 1 nets break an antenna rule: net18230 on Metal3 at u_core.u_depth_out.depth_clk$_DFF_NN0_/RESET_B (ratio 322.19, at most 200.00)
   OPEN  electrical  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_depth_vote.g_lane[4].u_vote_lane.u_vote_ram.u_macro/A_WEN 0.613 ns (at most 0.5952), ...g_lane[2]...u_macro/A_DIN[30] 0.6004 ns
   FAIL  slack  fail setup/func/slow_1p08V_125C: -0.058744 ns, ...g_lane[1].u_vote_lane.update_bin[1]$_DFF_PN0_/Q to ...g_lane[1].u_vote_lane.write_data[2]$_DFF_PN0_/D; 1 of 13131 endpoints miss
   FAIL  slack  fail output_hold/func/slow_1p08V_125C: -0.139 ns, u_core.u_depth_out.depth_data[4]$_DFFE_PN0N_/Q to depth_data[4]; 2 of 11 endpoints miss
   FAIL  slack  fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   FAIL  clocks  fail pending/slew/*: nothing fails under the pending row binturong:clocks:slew/*: remove the row
   PASS  drc  3 of 3 items passed, 5463 s     PASS  lvs  26 of 26 items passed
   own checks FAIL: flat-timing-slow (setup -0.059 ns, hold -0.139 ns; the same two endpoints)

The three misses of the second run are closed: the shift-mode hold (``scan_in[3]``, -0.023 ns, now +0.086 ns at fast, the worst shift hold), the clock slew (161.3 ps, now 124.0 ps at typical against 150) and all but two of the twelve memory input slews (worst 1.265 ns, now 0.613 ns against 0.595). The rows of the shift hold and the clock slew were therefore stale in this run; the slew row still covered the two memory pins left. Four misses are new or left: the setup path in vote lane 1, the depth bus hold at the pads, two memory input slews just over the limit, and one antenna ratio. With the pending list renewed for them (commit after this run), a run of ``slack``, ``clocks``, ``electrical`` and ``antenna`` alone on the same layout reads ``SIGNOFF PARTIAL ... 1 passed; open: antenna, slack, electrical``: clocks passes and the other three are OPEN. DRC and LVS passed in the whole run.

Figures against the second run
------------------------------

=====================================  ================================  ==================================
figure                                 second run, ``d7616cb``           third run, ``a7bb8fc``, clean
=====================================  ================================  ==================================
setup WNS, func, slow / typ / fast     +0.019 / +2.496 / +2.867 ns       -0.059 / +2.385 / +2.792 ns
hold WNS func, slow / typ / fast       +0.085 / +0.211 / +0.112 ns       -0.139 (depth outputs) / +0.218 / +0.086 ns
hold WNS shift, slow / typ / fast      +0.300 / +0.136 / -0.023 ns       +0.337 / +0.218 / +0.086 ns
slew pins over, slow / typ / fast      12 / 8 / 8 (memory inputs)        2 / 0 / 0 (memory inputs)
capacitance pins over                  0                                 0
clock slew, typical                    161.3 ps (5 pins)                 124.0 ps, met
antenna nets                           0                                 1
DRC, counted                           0                                 0
LVS                                    26 of 26                          26 of 26
IR drop VDD / VSS                      0.29% / 0.25%                     0.28% / 0.23%
power on the workload                  45.06 mW                          45.06 mW
routed wire length                     3.30 m                            3.28 m
utilization (sign-off's figure)        58.1%                             58.1%
clock skew (sign-off's figure)         -                                 1.418 ns; port skew 0.513 ns
=====================================  ================================  ==================================

The own checks other than flat timing at slow pass: reset X, scan shift through the four chains (1,443 and 1,444 registers), pad order of the database and the pad table, utilization 53.1% without the flow's repair buffers, pad current (worst core pad 8.76 mA, worst I/O supply pad 1.98 mA, limit 1,120 mA). Flat timing at fast passes (setup +2.792 ns, hold +0.086 ns) and equals sign-off's func figures at both corners. The views were built, with the three timing models within 0.010 ns of flat timing. Insertion at slow, rising sinks: ``clk_core`` 2.743 to 3.431 ns (skew 0.688 ns), ``ts_clk`` 1.613 to 1.936 ns (0.322 ns), ``ring_clk`` 0.818 to 1.743 ns.

What the run's stages showed
----------------------------

One corner at a time, estimated parasitics, slow unless stated:

- placement: 218 memory input buffers on 87 nets; no memory data pin over its slew limit.
- tree: 22 tree buffers moved to their loads (vote lanes 1 and 2, the synthesized gates, one line-buffer clock), the depth_clk inverter fixed beside its register; setup +0.345 ns, hold +0.150 ns (fast +0.116 ns); 48 slew or capacitance pins over, one of them a memory pin (line-buffer bank 1 ``A_ADDR[3]``, 0.74 ns).
- global route: no overflow; setup +0.330 ns, hold +0.157 ns (fast +0.150 ns); no memory pin over; ``scan_in[3]`` hold at fast +0.786 ns (was +0.206 ns); ``depth_data[4]`` hold +0.157 ns.
- detailed route: 0 violations after 47.5 minutes at twelve threads; 35, 5 and 2 antenna violations in three rounds, and one left.

Causes of the four misses
-------------------------

- Depth bus hold, -0.139 ns at slow: the register that makes ``depth_clk`` also drives its divider logic and the scan chain in the band 200 um below its pad, and that net carried 0.25 pF (1.57 ns of slew at the register), against 0.23 pF on the third route. The forwarded edge reached its pad 0.27 ns later than there (inverter +0.07, register +0.09, pad +0.10 ns). The global-route estimate gave +0.157 ns on the same path, 0.30 ns over sign-off. Without OCV the same hold is +0.678 ns (views check).
- Setup, -0.059 ns at slow: vote lane 1, ``update_bin[1]`` to ``write_data[2]``, 8.1 ns of logic in which a ``nand4_1`` drives 78 fF and an ``a221oi_1`` 90 fF. Global route gave the design +0.330 ns; the drift on this path was not analysed further.
- Memory input slews, 0.613 and 0.600 ns against 0.595 at slow: ``A_WEN`` of vote lane 4, driven by a ``buf_4`` that also drives three multiplexers in the band, and ``A_DIN[30]`` of vote lane 2, driven straight by a hold-repair delay cell (``dlygate4sd3_1``). No other memory shares either net, so neither got a memory input buffer; the global-route estimate had no memory pin over.
- Antenna: the reset pin of the ``depth_clk`` register, Metal3 ratio 322 against 200. The three antenna rounds put their diodes 200 um below it, since the blockage behind L1 left no free site beside the register.

Fixes made after the run, judged at global route
------------------------------------------------

Commit ``4affa2d`` gives the ``depth_clk`` register's other loads a buffer of their own, fixed beside it, and leaves three free sites east of every top-row register (room for a diode). A scratch run of placement, tree and global route from this run's floorplan, four threads, gave at global route: the register's output load 0.054 pF (was 0.225 pF on this run's estimate), ``depth_data[4]`` hold +1.765 ns (was +0.157 ns) and setup +4.803 ns (was +6.284 ns), design setup +0.116 ns and hold +0.153 ns, no overflow. Not routed, so the antenna fix and the routed depth timing are not measured. The setup path and the two memory slews have no fix yet.

Not checked: ``signoff run --release`` was not run, since closure has not ended; the ``Pad.fR`` markers (899, recommended, inside the kit's cells) remain as described in the integration notes; the typical corner is estimated from the nominal extraction.
