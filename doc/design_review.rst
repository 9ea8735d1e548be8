Design review
=============

The plan was reviewed before design work from the requirements and the plan alone: concrete cases were worked through it, and each fault that a case could show is listed. The fixes are part of the specification. The bench cases named below are those of the test plan, and all eleven pass on the RTL at commit ``cadc4b1``. In the fifth sign-off run (commit ``e079f53``) the twelve cases of the test plan pass on the RTL and on the synthesized and final netlists.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 16 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - At the rated 100 MHz sensor clock a pixel arrives every 2.30 core cycles, so a throughput figure taken over the stream reads 2.30. A stream that never runs dry needs a faster sensor, which overruns the FIFO and cannot be the power workload.
     - serious
     - SLOTS and PIXELS count only slots that begin with a pixel waiting, and the figure is 2 x SLOTS / PIXELS from the workload at the rated clocks. A second run at 115 MHz on ``ts_clk`` must see no overrun.
     - bench cases ``workload_room_scene`` (``core_cycles_per_pixel`` 2.000, SLOTS and PIXELS exact) and ``capacity_ts_115mhz`` (STATUS and DROPPED read 0)
     - passes at ``cadc4b1``
   * - 2
     - A window that shifts every slot compares centres with blank or wrong columns at 50 Mpixel/s, and a flush counted in slots pushes nothing through while the laser is idle, so rows 46 and 47 of the last shot never vote.
     - serious
     - The window advances only on pixels, the lag is 130 pixels, and the flush injects 130 all-ones pixels.
     - bench case ``workload_room_scene``, 10% idle beats, every frame compared with the model in full
     - passes at ``cadc4b1``
   * - 3
     - A sensor-side reset, an overrun or a stopped ``ts_clk`` in the frame's last shot leaves it short. No shot start follows while the laser is idle, so the readout never starts.
     - serious
     - A shot also ends at the next shot start or after 128 empty slots. A short shot counts and sets SHORT_SHOT.
     - bench cases ``short_last_shot_and_readout_drop`` (the sensor and then ``ts_clk`` stop in a frame's last shot), ``sensor_hold_mid_shot`` (a sensor-side reset in mid-shot) and ``core_hold_after_bist`` (an overrun). Each short shot ends early and its frame is sent
     - passes at ``cadc4b1``
   * - 4
     - A configuration crossing by toggle handshake loses its phase when the core alone is reset, so the core runs with default settings while the ring reads back the written ones. A BIST running at the reset reads busy for ever.
     - serious
     - The core copies all settings from the ring on leaving reset and at each shot start while the settings-busy level is low. SHOTS is taken at the frame's first shot and compared as greater or equal. A core reset clears BUSY.
     - bench cases ``core_hold_after_bist`` (settings kept and DONE, FAIL and BIST_FAIL cleared by a core reset) and ``sensor_hold_mid_shot`` (SHOTS written in mid-frame applies from the next frame). No case resets the core during a running BIST
     - passes at ``cadc4b1``, a core reset during a BIST not yet tested
   * - 5
     - A BIST started mid-shot raises ``A_BIST_EN`` next to functional accesses, against the datasheets' rule, and the zeroed line buffers then give false bin-0 votes in the running frame.
     - serious
     - A BIST start stops acceptance, drains the votes in flight, keeps all macros idle for a cycle around each ``A_BIST_EN`` edge and restarts the frame at shot count 0.
     - bench case ``bist_mid_shot_and_after_shot_start``, with the idle-rule assertion of each macro wrapper in every case
     - passes at ``cadc4b1``
   * - 6
     - Two 40 um halos leave 20 um of a 100 um lane channel, about 48,600 um2 for lanes that need about 125,000 um2, so lanes spill far from the DOUT pins where the 512x64 read has little slack.
     - serious
     - The lane channel is 160 um, which gives 194,400 um2 of rows.
     - first placement (commit ``949ac0a``): 94.4% of the lane cells inside the channel, the farthest 38 um outside, and +0.96 ns on the vote read path at the slow corner with ideal clocks. Routed layout of the second route with its ECO (commit ``6598087``): 1,229 of 1,308 lane registers and clock gates (94.0%) inside the channel, the farthest 327 um outside; the vote read path from the 512x64 DOUT to its register has +1.175 ns at the slow corner (one corner, propagated clocks, the flow's extracted parasitics) and the line-buffer read +1.896 ns. On the layout of the third route (second sign-off run, commit ``d7616cb``) the two read paths have +1.005 ns and +1.856 ns at slow, from the same kind of timing with sign-off's extraction; the lane placement was not counted again. Both rest on the kit's abstract SRAM timing model and are estimates. On the layout of the fifth sign-off run (commit ``e079f53``) every setup path meets timing at slow (worst +0.113 ns, on the update path of vote lane 1), so the read paths do too. They were not reported on their own.
     - done at the routed stage; the read paths meet timing
   * - 7
     - 39 abutted pads fill the north row exactly, so no filler fits where the kit's supply pads break DRC when abutted, and sign-off allows no waiver.
     - serious
     - The die widens by the fillers that the first pad-ring DRC run shows are needed, before RTL freeze.
     - first pad-ring DRC run (commit ``949ac0a``): a 1 um ``sg13g2_Filler200`` after each north IOVDD clears all 82 ``Cnt.b`` markers, and the die is 3,762 um wide
     - done on the first floorplan. The kit's DRC deck on the sealed and filled GDS (the sign-off runs at ``6598087`` and ``d7616cb`` and the fifth sign-off run at ``e079f53``) finds no ``Cnt.b`` or other rule at the supply-pad abutments; it marks the recommended exit length ``Pad.fR`` where each bond pad abuts its I/O pad, inside the kit's cells, which sign-off does not count
   * - 8
     - With threshold 0 a dark pixel scores 0, passes 0 >= 0 and votes bin 255 in each shot.
     - minor
     - A vote needs a valid kept hit.
     - bench case ``settings_mid_shot_and_edges``, threshold 0 with dark pixels and isolated hits
     - passes at ``cadc4b1``
   * - 9
     - A lane that gates its clock by row stops before the write of pixel (8k+7, 63).
     - minor
     - The lane's gate opens on a pending request and stays open to its write edge.
     - bench case ``settings_mid_shot_and_edges``, pixel (8k+7, 63) of every bank voting
     - passes at ``cadc4b1``
   * - 10
     - After a refusal (readout, clear, core reset) the input resumes mid-shot, so the rest of that shot lands at wrong rows.
     - minor
     - Each refusal makes capture discard until the next shot start.
     - bench cases ``short_last_shot_and_readout_drop`` (a whole shot during a readout), ``core_hold_after_bist`` (a shot during the clear after a core reset) and ``bist_mid_shot_and_after_shot_start`` (a BIST start at a shot's first pixel). Each next frame opens with a new shot start
     - passes at ``cadc4b1``
   * - 11
     - A window write that reaches the core between the two cycles of a pixel scores its hits under two windows, and SHOTS lowered below the current count is never matched.
     - minor
     - Answered by the fix of case 4.
     - bench cases ``settings_mid_shot_and_edges`` (WINDOW and THRESHOLD written in mid-shot) and ``sensor_hold_mid_shot`` (SHOTS lowered in mid-frame)
     - passes at ``cadc4b1``
   * - 12
     - Synthesis merges the replicated centre-bound registers, which brings back the 96-way fanout.
     - minor
     - The copies are kept apart in synthesis.
     - first synthesis (commit ``0d85375``): 320 centre-bound registers, 8 copies of each of the 40 bits
     - done
   * - 13
     - ``scan_en`` held by case analysis in both modes fails the rule against a port held at one value in all modes.
     - none
     - No fault. ``scan_en`` is 0 in ``func`` and 1 in ``shift``, and the flow's SDC leaves it free so that shift paths get hold repair.
     - sign-off ``constrained`` check. ``signoff run --early`` on the placed database passes it, 19 of 19, and so does the fifth sign-off run on the routed layout (commit ``e079f53``)
     - passes in the early run and after routing
   * - 14
     - The locked divided-clock entry could miss an internal divided clock.
     - none
     - No fault. The entries match ``depth_clk*``.
     - sign-off ``sdc`` check. ``signoff run --early`` on the placed database passes it, 22 of 22, and ``exceptions``, 3 of 3, and so does the fifth sign-off run on the routed layout (commit ``e079f53``)
     - passes in the early run and after routing
   * - 15
     - Restarting the line-buffer rotation at each shot start overwrites row 45 of the previous shot while rows 46 and 47 still need it.
     - minor
     - The rotation runs freely across shots.
     - bench case ``workload_room_scene``, back-to-back shots compared with the model in full
     - passes at ``cadc4b1``

Second review
-------------

A second review of the plan worked six further cases. All six held for the plan, and the specification answers each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 14 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A sensor-side reset after pixel (20,9) ends the shot early with the centres of (18,8) to (20,9) still pending. The next shot restarts the column and the rotation steps on, so old and stale rows vote into rows 46 and 47. An overrun does the same.
     - serious
     - An early end cancels the votes of the last 130 pixels accepted before it, and of all later centres until the next shot's pixel (0,0) reaches the centre, also in a frame's last shot.
     - bench cases ``early_end_cancellation`` (a 60-pixel shot and a shot cut after pixel (20,9) by the next shot start), ``short_last_shot_and_readout_drop`` (a frame's last shot cut after pixel (20,9)) and ``core_hold_after_bist`` (an overrun). The sensor-side reset of ``sensor_hold_mid_shot`` falls where the shot is dark, so that case shows the early end but not the cancellation
     - fixed in the specification, passes at ``cadc4b1``
   * - 2
     - After a BIST all line-buffer words are zero, which reads as four hits at t = 0, so the first 130 pixels of the next shot give false bin-0 votes in rows 46 and 47. After a core reset, old contents vote instead.
     - serious
     - After a core reset or a BIST all centres are cancelled until the first shot's pixel (0,0) reaches the centre. The window is cleared at a BIST, and the clear after a core reset also zeroes the line buffers. The flush at the end of a frame does not hide stale data either, because it writes only two columns of its last line-buffer row and the next frame's first centres would read the rest. The window is therefore also cleared, and all centres cancelled, after the drain at the end of every frame.
     - bench cases ``bist_mid_shot_and_after_shot_start`` (after a BIST), ``core_hold_after_bist`` and ``reset_pin_mid_shot`` (after CORE_HOLD and ``rst_n``), ``workload_room_scene`` and ``early_end_cancellation`` (after the end of a frame). Each next frame is compared with the model in full
     - fixed in the specification, passes at ``cadc4b1``
   * - 3
     - Settings copied at a shot start are applied to the last 130 pixels of the previous shot, which are still on their way to the centre.
     - minor
     - The copy taken at a shot start becomes active when that shot's pixel (0,0) reaches the centre, and the threshold travels with the centre.
     - bench case ``settings_mid_shot_and_edges``, THRESHOLD and WINDOW written in mid-shot, rows 46 and 47 of the shot before still scored with the old values
     - fixed in the specification, passes at ``cadc4b1``
   * - 4
     - With the array and scorer advancing only on accepted pixels, the vote of (47,63) stays in the pipeline after the flush, reaches the next frame, and a BIST start waits for votes that can no longer move.
     - serious
     - Only the window waits for pixels. Later stages carry valid bits and drain by themselves, and readout and BIST start only when they and the lanes are empty.
     - bench cases ``workload_room_scene`` and ``settings_mid_shot_and_edges`` (pixel (47,63) of each frame) and ``bist_mid_shot_and_after_shot_start`` (a BIST with votes in flight)
     - fixed in the specification, passes at ``cadc4b1``
   * - 5
     - The ring is reset only by ``rst_n``. After a core reset alone, a BIST start toggle left at 1 differs from the core's reset copy and is taken as a new start, and a core toggle falling in reset gives a false status event.
     - serious
     - After a reset of one side alone, the receiver loads its last-seen copy from the synchronizer without an event, and the ring does the same while the sender is held and for 4 cycles after.
     - bench case ``core_hold_after_bist``, CORE_HOLD after an odd number of BIST starts and of every event, with no false BIST or STATUS event while held or after the release
     - fixed in the specification, passes at ``cadc4b1``
   * - 6
     - Pixels written to the FIFO just before a BIST start remain through the BIST, and the shot-start pixel among them opens the next frame with a short shot.
     - serious
     - Resume discards the FIFO entries and ends only after capture has been seen discarding and the FIFO is empty, so the next frame waits for a new ``ts_shot_start``.
     - bench case ``bist_mid_shot_and_after_shot_start``, a BIST start at a shot's first pixel, the next frame opened by the next real shot
     - fixed in the specification, passes at ``cadc4b1``
