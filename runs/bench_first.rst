First bench run on the complete RTL
===================================

The eleven cases of the reference model were run against the complete RTL with ``signoff run signoff/binturong.toml --only lock,design,bench`` at commit ``693a400``. Eight passed and three failed.

.. code-block:: text

   fail run/case=workload_room_scene: frame 1: pixel row 1 column 23 is bin 130 count 1, expected bin 80 count 1
   fail run/case=early_end_cancellation: frame 1: pixel row 1 column 6 is bin 112 count 1, expected bin 80 count 1
   fail run/case=sensor_hold_mid_shot: 0 of 1 frames after 49775 core cycles

Diagnosis
---------

The first two failures were the model's. A frame's flush injects 130 pixels, which is two rows and two pixels. The third line-buffer row of the flush therefore holds only two new columns and still holds row 45 of the previous frame in the others. The next frame's first 130 centres, which the centre counter labels rows 0 and 1, read those stale words. The RTL clears the window when the drain after the flush ends, so these centres are cancelled until the next shot's first pixel reaches the centre, as after a reset or a BIST. The model let them vote. This is the second review's case 2: the flush does not hide stale line-buffer data.

The third failure was the case's timing. The sensor side refuses shot starts for four ``ts_clk`` cycles after its reset synchronizer releases, so that the synchronized refuse level from the core has settled. Without that guard a shot start could be taken while the core is still clearing its memories. The case placed the first shot start one edge too early.

Fix and result
--------------

The model now cancels after every frame end, and the interface specification states from which edge each port takes its first transfer after each reset. The case generator places the first shot start on the first edge that is taken and a second one edge earlier, which must be dropped.

=====================  ========  ========
run                    before    after
=====================  ========  ========
bench runs passing     8 of 11   11 of 11
model checks passing   10        12
=====================  ========  ========
