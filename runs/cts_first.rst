First clock trees
=================

The clock trees were built on the placed database of commit ``949ac0a`` (before the scan stitching fix of ``4deee3a``), with the tree scripts still in development and not yet committed. Timing figures come from one corner loaded at a time, as sign-off reads them, with parasitics estimated from placement.

Run 1
-----

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core_p2c" for macros has 38 sinks.
   final |  0 | 1593 | 0 | +1.4% | -4.137 | -39.062 | depth_valid
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With both corners loaded in one session the forwarded ``depth_clk`` takes the slow corner's latency at the fast corner too, so the flow saw the depth outputs 4.1 ns short of hold and could not repair them. One corner at a time, hold at the fast corner is met by 0.61 ns and the slow corner misses by 0.486 ns. Two effects add up there. The rise of ``depth_clk`` crosses its output pad 1.5 ns slower than a data fall into 10 pF (5.22 ns against 3.73 ns), and the divider is clocked on the falling edge of ``clk_core``, which the input pad passes 1.2 ns later than a rise. Besides, the depth output registers sat on a short gated branch 0.706 ns ahead of the mean arrival of ``clk_core``, over the 0.5 ns that sign-off allows at port registers with macros. The timestamp pad registers were 0.429 ns ahead of ``ts_clk``'s mean.

Fix: a delay cell ahead of each leaf buffer of the port registers (``sg13g2_dlygate4sd3_1`` for the depth outputs, ``sg13g2_dlygate4sd1_1`` for the timestamp pads), kept from resizing.

Run 2
-----

.. code-block:: text

   [INFO FLW-0046] depth_clock_delay: 2 delay cells ahead of the leaves of 10 port registers
   [INFO FLW-0046] timestamp_clock_delay: 4 delay cells ahead of the leaves of 23 port registers

==========================================  ===============  ===============
figure (single corner)                      run 1            run 2
==========================================  ===============  ===============
setup WNS slow / fast                       +0.34 / +2.46    +0.34 / +2.46
hold WNS slow / fast                        -0.486 / -0.04   +0.03 / -0.04
hold TNS slow / fast                        -0.95 / -0.14    0.00 / -0.14
depth output hold, slow                     -0.486           +0.132
port register offset clk_core / ts_clk      0.706 / 0.429    0.030 / 0.153
==========================================  ===============  ===============

The flow added 1,585 hold buffers, mostly on SRAM address and data inputs. The -0.04 ns of hold at the fast corner is left for the repair after routing. Its own mixed-corner view still shows the depth outputs 3.88 ns short of hold, which sign-off, reading one corner at a time, does not see.
