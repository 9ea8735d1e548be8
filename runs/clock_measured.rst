Clock network and hold cells of release 1.0.1, measured
=======================================================

``scripts/clock_report.tcl`` (``make clock-report``) was run on the tenth sign-off run's final database, with that run's extracted SPEF of each corner and sign-off's power of each instance on the workload (typical corner). Nothing in the layout was changed. The report traces every clock from its pad through buffers, inverters, delay cells and clock gates to the register, latch and memory clock pins, and it sorts the hold cells by the endpoints they feed. A run on a missing database and one on a power table without ``clkbuf_0_clk_core_p2c`` both ended with a ``FAIL`` line and exit status 1.

.. code-block:: text

   clk_core: 2022 cells, 73554.0 um2 (buffers 1491 (66089.5 um2), inverters 1 (5.4 um2), delay cells 255 (3910.0 um2), dummy loads 275 (3549.0 um2); root 2, trunk 1140, leaf 880), 46 clock gates (1418.9 um2)
   all: 2326 cells, 84952.0 um2 (buffers 1743 (77026.7 um2), inverters 1 (5.4 um2), delay cells 274 (4185.8 um2), dummy loads 308 (3734.0 um2); root 6, trunk 1295, leaf 1025), 62 clock gates (1912.4 um2)
   by master: sg13g2_buf_16 1712, sg13g2_inv_1 170, sg13g2_dlygate4sd3_1 115, sg13g2_dlygate4sd2_1 103, sg13g2_buf_4 66, sg13g2_slgcp_1 62, sg13g2_dlygate4sd1_1 56, ...
   clk_core: 5123 rising-edge registers, 2.659 to 3.529 ns, 1% 2.745 ns, 99% 3.174 ns, spread 0.870 ns
   2514 cells, 41053.6 um2: port 66 (1077.8 um2), memory 839 (13700.9 um2), scan 1241 (20265.5 um2), functional 368 (6009.4 um2)
   scan links with different leaf drivers: 1240 cells on 1224 links
   scan links under different clock gates: 1144 cells on 1128 links
   clock network: 15.625 mW (buffer 13.762, inverter 0.001, delay cell 1.319, dummy load 0.355, clock gate 0.187), 0.053 mW more in its pads
     clk_core: 14.297 mW (root 0.044, trunk 8.313, leaf 5.939)
   hold cells: 0.239 mW (port 0.025, memory 0.029, scan 0.131, functional 0.054)

Findings
--------

The tree builder chose ``sg13g2_buf_16`` as its only buffer (``CTS-0097 Characterization used 1 buffer(s) types``), and with a repeater every 100 um it made 1,712 of them. They are nine tenths of the clock network's 84,952 um2 and of its 15.6 mW. Their loads are 0.044 pF at the median and 0.50 pF at most, where the cells' Liberty allows ``sg13g2_buf_8`` 2.4 pF. The 308 dummy loads balance the builder's H-trees and add 0.36 mW.

Each clock gate's output gets a tree of its own, so a branch's depth follows its size and spread, not the other branches. On the placement of release 1.0.1, the builder alone (before ``cts.tcl``) brought the gates' clock pins in at 0.71 to 1.52 ns, since it clusters them as macro sinks up to 1,569 um across: lane 4's gate hangs on a leaf 510 um from it. Below the gates the trees are 10 to 17 stages deep. The window and array branches hold 1,000 registers each over 2,400 um, and each vote lane 198 over 1,100 um. A vote lane's ``sg13g2_slgcp_1`` gate drives a 16x buffer and up to 0.108 pF of wire and pins, and it takes 0.6 ns with an output slew of 0.68 ns at slow, the slowest stage of the network. The MBIST gate and four lane gates have nested gates under them. The builder left the branches' registers between 1.74 and 3.45 ns.

The release's balancing then delays each early leaf, one at a time, to the 80th percentile of all registers within 0.25 ns, and it leaves the branches above that percentile where they are. After routing, the gated branches' means lie between 2.752 and 3.528 ns. The two nested MBIST gates (``_63503_``, ``_63504_``, 3.516 and 3.528 ns, behind stacked balancing cells) and vote lane 4 (3.153 ns) stand 0.4 to 0.8 ns above the bulk near 2.8 ns.

Scan chains are walked in 40 um columns across each clock domain, without regard to the gates. Neighbours in a chain sit under different leaf drivers on 1,224 of the 1,225 links with a hold cell, and under different clock gates on 1,128, where the capture clock arrives up to 1.18 ns after the launch clock. Scan shift takes half of the hold cells. The memory inputs take a third, for the memories' own hold times of up to 1.1 ns at slow. Hold cells themselves draw only 0.24 mW.

Not measured here: the clock of the pad ring's own cells, and any power at other activity than the workload's.
