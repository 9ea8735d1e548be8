Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. The fixes are part of the specification. A test or run marked planned has not been done yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At the rated 100 MHz sensor clock a pixel arrives every 2.30 core cycles, so a throughput figure taken over the stream reads 2.30. A stream that never runs dry needs a faster sensor, which overruns the FIFO and cannot be the power workload.
     - serious
     - SLOTS and PIXELS count only slots that begin with a pixel waiting, and the figure is 2 x SLOTS / PIXELS from the workload at the rated clocks. A second run at 115 MHz on ``ts_clk`` must see no overrun.
     - bench runs workload and capacity (planned)
   * - 2
     - A window that shifts every slot compares centres with blank or wrong columns at 50 Mpixel/s, and a flush counted in slots pushes nothing through while the laser is idle, so rows 46 and 47 of the last shot never vote.
     - serious
     - The window advances only on pixels, the lag is 130 pixels, and the flush injects 130 all-ones pixels.
     - bench run workload with random idle beats, rows 46 and 47 compared with the model (planned)
   * - 3
     - A sensor-side reset, an overrun or a stopped ``ts_clk`` in the frame's last shot leaves it short. No shot start follows while the laser is idle, so the readout never starts.
     - serious
     - A shot also ends at the next shot start or after 128 empty slots. A short shot counts and sets SHORT_SHOT.
     - bench run sensor_reset (planned)
   * - 4
     - A configuration crossing by toggle handshake loses its phase when the core alone is reset, so the core runs with default settings while the ring reads back the written ones. A BIST running at the reset reads busy for ever.
     - serious
     - The core copies all settings from the ring on leaving reset and at each shot start while the settings-busy level is low. SHOTS is taken at the frame's first shot and compared as greater or equal. A core reset clears BUSY.
     - bench runs core_reset and settings (planned)
   * - 5
     - A BIST started mid-shot raises ``A_BIST_EN`` next to functional accesses, against the datasheets' rule, and the zeroed line buffers then give false bin-0 votes in the running frame.
     - serious
     - A BIST start stops acceptance, drains the votes in flight, keeps all macros idle for a cycle around each ``A_BIST_EN`` edge and restarts the frame at shot count 0.
     - bench run bist, with the idle-rule assertion in each macro wrapper (planned)
   * - 6
     - Two 40 um halos leave 20 um of a 100 um lane channel, about 48,600 um2 for lanes that need about 125,000 um2, so lanes spill far from the DOUT pins where the 512x64 read has little slack.
     - serious
     - The lane channel is 160 um, which gives 194,400 um2 of rows.
     - placement run, lane cells inside the channel and the read-path slack at the slow corner (planned)
   * - 7
     - 39 abutted pads fill the north row exactly, so no filler fits where the kit's supply pads break DRC when abutted, and sign-off allows no waiver.
     - serious
     - The die widens by the fillers that the first pad-ring DRC run shows are needed, before RTL freeze.
     - pad-ring DRC run on the first floorplan (planned)
   * - 8
     - With threshold 0 a dark pixel scores 0, passes 0 >= 0 and votes bin 255 in each shot.
     - minor
     - A vote needs a valid kept hit.
     - bench run settings, threshold 0 with dark pixels (planned)
   * - 9
     - A lane that gates its clock by row stops before the write of pixel (8k+7, 63).
     - minor
     - The lane's gate opens on a pending request and stays open to its write edge.
     - bench run workload, last pixel of each bank (planned)
   * - 10
     - After a refusal (readout, clear, core reset) the input resumes mid-shot, so the rest of that shot lands at wrong rows.
     - minor
     - Each refusal makes capture discard until the next shot start.
     - bench runs overrun and core_reset, shot start during a readout (planned)
   * - 11
     - A window write that reaches the core between the two cycles of a pixel scores its hits under two windows, and SHOTS lowered below the current count is never matched.
     - minor
     - Answered by the fix of case 4.
     - bench run settings (planned)
   * - 12
     - Synthesis merges the replicated centre-bound registers, which brings back the 96-way fanout.
     - minor
     - The copies are kept apart in synthesis.
     - first synthesis, register count of the copies (planned)
   * - 13
     - ``scan_en`` held by case analysis in both modes fails the rule against a port held at one value in all modes.
     - none
     - No fault. ``scan_en`` is 0 in ``func`` and 1 in ``shift``, and the flow's SDC leaves it free so that shift paths get hold repair.
     - sign-off constrained check (planned)
   * - 14
     - The locked divided-clock entry could miss an internal divided clock.
     - none
     - No fault. The entries match ``depth_clk*``.
     - sign-off sdc check (planned)
   * - 15
     - Restarting the line-buffer rotation at each shot start overwrites row 45 of the previous shot while rows 46 and 47 still need it.
     - minor
     - The rotation runs freely across shots.
     - bench run workload, back-to-back shots against the model (planned)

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
     - bench runs sensor_reset and short_shots (planned)
     - fixed in the specification, test planned
   * - 2
     - After a BIST all line-buffer words are zero, which reads as four hits at t = 0, so the first 130 pixels of the next shot give false bin-0 votes in rows 46 and 47. After a core reset, old contents vote instead.
     - serious
     - After a core reset or a BIST all centres are cancelled until the first shot's pixel (0,0) reaches the centre. The window is cleared at a BIST, and the clear after a core reset also zeroes the line buffers. The flush at the end of a frame does not hide stale data either, because it writes only two columns of its last line-buffer row and the next frame's first centres would read the rest. The window is therefore also cleared, and all centres cancelled, after the drain at the end of every frame.
     - bench runs bist and core_reset (planned). For the end of a frame, bench cases workload_room_scene and early_end_cancellation, whose next frames are compared with the model in full
     - fixed in the specification. The frame-end part passes on the RTL in the two cases named, the rest is planned
   * - 3
     - Settings copied at a shot start are applied to the last 130 pixels of the previous shot, which are still on their way to the centre.
     - minor
     - The copy taken at a shot start becomes active when that shot's pixel (0,0) reaches the centre, and the threshold travels with the centre.
     - bench run settings (planned)
     - fixed in the specification, test planned
   * - 4
     - With the array and scorer advancing only on accepted pixels, the vote of (47,63) stays in the pipeline after the flush, reaches the next frame, and a BIST start waits for votes that can no longer move.
     - serious
     - Only the window waits for pixels. Later stages carry valid bits and drain by themselves, and readout and BIST start only when they and the lanes are empty.
     - bench runs workload and bist (planned)
     - fixed in the specification, test planned
   * - 5
     - The ring is reset only by ``rst_n``. After a core reset alone, a BIST start toggle left at 1 differs from the core's reset copy and is taken as a new start, and a core toggle falling in reset gives a false status event.
     - serious
     - After a reset of one side alone, the receiver loads its last-seen copy from the synchronizer without an event, and the ring does the same while the sender is held and for 4 cycles after.
     - bench run core_reset, after an odd number of BIST starts (planned)
     - fixed in the specification, test planned
   * - 6
     - Pixels written to the FIFO just before a BIST start remain through the BIST, and the shot-start pixel among them opens the next frame with a short shot.
     - serious
     - Resume discards the FIFO entries and ends only after capture has been seen discarding and the FIFO is empty, so the next frame waits for a new ``ts_shot_start``.
     - bench run bist, start just after a shot start (planned)
     - fixed in the specification, test planned
