--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -57,6 +57,14 @@
 # rising edge of the stretched cycle, and the core sees both in the same cycle at either period.
 TRIAL_STALL_PS = 60000000
 
+# clk_core locked to ring_clk at 10 to 1, so that a BIST started by the same write timing ends at
+# the same ring_clk edge in every trial. Core cycles from the end of a BIST START write frame to
+# the read frame that loads at the edge where the ring sees BUSY fall, chosen on the RTL. The case
+# places that edge with a read and meets it with a write, so a value one ring cycle off fails.
+LOCKED_CORE_PS = 10000
+BUSY_FALL_AT_EDGE_8 = 5100
+RING_CORE_CYCLES = RING_PS // LOCKED_CORE_PS
+
 # opcodes
 PIXEL = 0x10
 IDLE = 0x11
@@ -508,11 +516,20 @@
     # rst_n alone in mid-shot: the frame in progress is abandoned (no output, predictable).
     # The first ring frame after the reset is a write of SHOTS whose first bit is sampled at the
     # first ring_clk edge out of reset; read-back, reset values and the frame after it are exact.
+    # An injected BIST between the first two frames leaves DONE, FAIL, INJECT and BIST_FAIL set
+    # when the reset comes, and the reads after it find them cleared.
     rng = random.Random(13)
     case.start([(SHOTS, 2), (WINDOW, 12), (THRESHOLD, 6)])
     for _ in range(2):
         case.shot(scene(rng, room(wall=480)))
-    case.next_frame(1)
+    case.wait_frames(1)
+    assert case.run_bist(BIST_INJECT | BIST_START) == BIST_DONE | BIST_FAILED | BIST_INJECTED
+    assert case.read(BIST_FAIL) == ALL_MACROS
+    case.chip.resume()
+    go = case.event()
+    case.host_signal(go)
+    case.sensor_wait(go)
+    case.ts_wait(100)
 
     # pixels of the cut shot before the reset point are accepted and then lost with the frame
     hit = case.event()
@@ -523,8 +540,9 @@
     case.feed(rest)
     case.write(SHOTS, 1)
     assert case.read(SHOTS) == 1
-    for address in (ID, WINDOW, THRESHOLD, CONTROL, STATUS, BIST, BIST_FAIL):
-        case.read(address)
+    after_reset = {address: case.read(address)
+                   for address in (ID, WINDOW, THRESHOLD, CONTROL, STATUS, BIST, BIST_FAIL)}
+    assert after_reset[BIST] == 0 and after_reset[BIST_FAIL] == 0
     case.chip.resume()
     go = case.event()
     case.host_signal(go)
@@ -606,7 +624,8 @@
     # 100 MHz makes the frame exact, with OVERRUN, SHORT_SHOT and one LINE_ERROR. An injected BIST
     # fails every macro. Then CORE_HOLD in mid-shot with an odd number of every event and of
     # BIST starts behind: no false BIST or STATUS event while held or after release, DONE, FAIL
-    # and BIST_FAIL cleared. The shot whose first beat is sampled at the sixth rising ts_clk edge
+    # and BIST_FAIL cleared. Two START writes while held keep that number odd, and neither runs
+    # a BIST nor sets DONE. The shot whose first beat is sampled at the sixth rising ts_clk edge
     # after the release, where a sensor-side reset alone would let it in, is refused because the
     # core is still clearing its memories. The frame after it opens with a shot of 708 pixels,
     # whose last 8 fill the FIFO while the core clock is stretched to 2 us, so the next pixel,
@@ -648,6 +667,9 @@
     assert case.read(STATUS) == 0
     assert case.read(BIST) == 0
     case.read(BIST_FAIL)
+    for _ in range(2):
+        case.write(BIST, BIST_START)
+        assert case.read(BIST) == 0
     held = case.event()
     case.host_signal(held)
     case.sensor_wait(held)
@@ -751,18 +773,23 @@
 
 def bist_mid_shot_and_after_shot_start(case):
     # BIST started in mid-shot (the host waits for a pixel's event): BUSY, then DONE with FAIL 0,
-    # the frame abandoned without SHORT_SHOT, and the next frame exact with no false vote from
-    # the zeroed line buffers. Then an injected BIST whose start meets the first pixel of a shot
-    # (the shot-start pixel may still be in the FIFO): all 11 fail bits. A third BIST without
-    # INJECT follows and must pass: while it runs, FAIL and BIST_FAIL still read the failed
-    # result, and they clear when it ends. The next frame opens with the next real shot and is
-    # exact. An injected START written during its readout waits (BUSY 0) until the frame is out
-    # in full, and a START written during that BIST runs one more right after it (BUSY still 1
-    # when the first has ended; FAIL is not compared between the two, because the ring may never
-    # see BUSY fall). SLOTS and PIXELS read 3,072 for that frame. Then CORE_HOLD in the middle of
-    # a BIST: BUSY falls and DONE, FAIL and BIST_FAIL clear. A START and a SNAPSHOT written while
-    # held are ignored (with an odd number of each behind, no BIST after the release and the
-    # snapshot still 3,072), and the frame after the clear is exact.
+    # the frame abandoned without SHORT_SHOT, and the next frame exact with no false vote from the
+    # zeroed line buffers. Then an injected BIST whose start meets the first pixel of a shot (the
+    # shot-start pixel may still be in the FIFO): all 11 fail bits. A write of BIST without START,
+    # writes of SHOTS and STATUS with bit 0 set and a BIST START frame cut after 23 bits leave DONE
+    # at 1. A third BIST without INJECT follows and must pass: DONE reads 0 from its START to its
+    # end, while FAIL and BIST_FAIL still read the failed result, and SENSOR_HOLD set and cleared
+    # in the middle of it changes neither (the first read after the release is of BIST). When it
+    # ends, DONE reads 1 and FAIL and BIST_FAIL 0. The next frame opens with the next real shot and
+    # is exact. An injected START written during its readout clears DONE while BUSY still reads 0,
+    # and waits until the frame is out in full. A START written during that BIST keeps DONE at 0
+    # and runs one more right after it (BUSY still 1 when the first has ended; DONE and FAIL are
+    # not compared between the two, because the ring may never see BUSY fall). SLOTS and PIXELS
+    # read 3,072 for that frame. Then CORE_HOLD in the middle of a BIST: BUSY falls and DONE, FAIL
+    # and BIST_FAIL clear. A START and a SNAPSHOT written while held are ignored (with an odd
+    # number of each behind, DONE still 0, no BIST after the release and the snapshot still 3,072),
+    # the first read after the release finds BUSY and DONE at 0, and the frame after the clear is
+    # exact.
     rng = random.Random(17)
     case.start([(SHOTS, 2)])
     case.shot(scene(rng, room()))
@@ -798,7 +825,7 @@
     rest = case.shot(scene(rng, room(shift=2)), count=300, fed=taken)
     case.write(BIST, BIST_INJECT | BIST_START)
     case.feed(rest)
-    assert case.read(BIST) == BIST_BUSY | BIST_DONE | BIST_INJECTED
+    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
     case.wait_core(BIST_WAIT_CYCLES)
     case.chip.finish_bist()
     assert case.read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
@@ -807,9 +834,19 @@
     assert case.read(STATUS) == 0
     case.chip.resume()
 
-    # the failed result stays readable while the next BIST runs
+    # only a whole write frame to BIST with START set clears DONE
+    case.write(SHOTS, 1)
+    case.write(STATUS, SHORT_SHOT | OVERRUN | LINE_ERROR)
+    case.cut(BIST, BIST_START, 23)
+    assert case.read(BIST) == BIST_DONE | BIST_FAILED
+
+    # the failed result stays readable while the next BIST runs, and DONE waits for its end
     case.write(BIST, BIST_START)
-    assert case.read(BIST) == BIST_BUSY | BIST_DONE | BIST_FAILED
+    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
+    assert case.read(BIST_FAIL) == ALL_MACROS
+    case.write(CONTROL, SENSOR_HOLD)
+    case.write(CONTROL, 0)
+    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
     assert case.read(BIST_FAIL) == ALL_MACROS
     case.wait_core(BIST_WAIT_CYCLES)
     case.chip.finish_bist()
@@ -828,11 +865,12 @@
     case.host_wait(ended)
     case.wait_core(2000)
     case.write(BIST, BIST_INJECT | BIST_START)
-    assert case.read(BIST) == BIST_DONE | BIST_INJECTED
+    assert case.read(BIST) == BIST_INJECTED
     case.wait_frames(2)
     case.wait_core(100)
-    assert case.read(BIST) == BIST_BUSY | BIST_DONE | BIST_INJECTED
+    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
     case.write(BIST, BIST_INJECT | BIST_START)
+    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
     case.wait_core(6000)
     case.chip.finish_bist()
     case.chip.resume()
@@ -849,13 +887,15 @@
     # core reset in the middle of a BIST, with a START and a SNAPSHOT written while held
     case.write(BIST, 0)
     case.write(BIST, BIST_START)
-    assert case.read(BIST) == BIST_BUSY | BIST_DONE | BIST_FAILED
+    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
     case.write(CONTROL, CORE_HOLD)
     assert case.read(BIST) == 0
     assert case.read(BIST_FAIL) == 0
     case.write(BIST, BIST_START)
+    assert case.read(BIST) == 0
     case.write(SNAPSHOT, 1)
     case.write(CONTROL, 0)
+    assert case.read(BIST) == 0
     case.wait_core(600)
     assert case.read(BIST) == 0
     assert case.read(SLOTS_LO) == SHOT_PIXELS and case.read(PIXELS_LO) == SHOT_PIXELS
@@ -1197,17 +1237,17 @@
 
 
 def ring_registers(case):
-    # register ring: reset value of every register and of unused addresses, field widths,
-    # writes to read-only registers ignored, frames cut short (after 1, 8, 12 and 23 bits) do
-    # nothing, SNAPSHOT counts, DROPPED counting of lone beats and discarded pixels, a half pixel
-    # before a shot start dropped silently, and W1C of every STATUS bit.
+    # register ring: reset value of every register (ID 0xB1D1, function revision 1) and of unused
+    # addresses, field widths, writes to read-only registers ignored, frames cut short (after 1, 8,
+    # 12 and 23 bits) do nothing, SNAPSHOT counts, DROPPED counting of lone beats and discarded
+    # pixels, a half pixel before a shot start dropped silently, and W1C of every STATUS bit.
     # SENSOR_HOLD empties the FIFO at both ends: after 401 pixels through it, a hold and a
     # snapshot give SLOTS and PIXELS 0.
     case.core_clock()
     registers = (ID, CONTROL, WINDOW, THRESHOLD, SHOTS, BIST, BIST_FAIL, STATUS, DROPPED,
                  SNAPSHOT, SLOTS_LO, SLOTS_HI, PIXELS_LO, PIXELS_HI, 0x0E, 0x7F)
-    for address in registers:
-        case.read(address)
+    reset_values = {address: case.read(address) for address in registers}
+    assert reset_values[ID] == 0xB1D1
     for address, data in ((WINDOW, 0xFFFF), (THRESHOLD, 0xFFFF), (SHOTS, 0xFFFF),
                           (CONTROL, 0xFFFC), (ID, 0x1234), (BIST_FAIL, 0xFFFF), (DROPPED, 0x5555),
                           (SLOTS_LO, 0xAAAA), (0x0E, 0x1234)):
@@ -1299,15 +1339,21 @@
 
 def status_clear_and_reset_edges(case):
     # W1C of STATUS.OVERRUN against a new overrun at the same ring_clk edge, with the core clock
-    # stretched so that a full FIFO makes each shot-start pixel overrun at a known ts_clk edge.
-    # Two reads place the STATUS set exactly: one loading at the set edge reads 0, one loading an
-    # edge later reads 1. A W1C executed at that edge leaves the bit set, and one an edge later
-    # clears it. Then a BIST START as the first ring frame after rst_n, and one right after
-    # CORE_HOLD is released: both meet the clear (BUSY 0) and run when it ends (BUSY 1). The first
-    # ends with DONE and FAIL 0, and CORE_HOLD stops the second. After CORE_HOLD and after rst_n
-    # a plain beat and a shot start at the last two ts_clk edges before the first one allowed
-    # (the 2nd after clk_core edge 520) are dropped (DROPPED 1), and the shot whose beat 0 falls
-    # on that edge is taken. The first of these shots makes an exact frame.
+    # stretched so that a full FIFO makes each shot-start pixel overrun at a known ts_clk edge. Two
+    # reads place the STATUS set exactly: one loading at the set edge reads 0, one loading an edge
+    # later reads 1. A W1C executed at that edge leaves the bit set, and one an edge later clears
+    # it. Then a BIST START as the first ring frame after rst_n, and one right after CORE_HOLD is
+    # released: both meet the clear (BUSY 0) and run when it ends (BUSY 1). The first ends with
+    # DONE and FAIL 0, and CORE_HOLD stops the second. Between the two, with clk_core locked to
+    # ring_clk at 10 to 1 so that a BIST ends at the same ring_clk edge in every trial, a BIST is
+    # run twice. In the first trial a read loading at the edge where the ring sees BUSY fall finds
+    # DONE still 0, and the next read finds it set. In the second, which is injected, a START
+    # without INJECT is executed at that very edge: DONE stays 0 while FAIL and BIST_FAIL take the
+    # failed result, and DONE reads 1, with FAIL 0, only when the test that the write asked for has
+    # ended. After CORE_HOLD and after rst_n a plain beat and a shot start at the last two ts_clk
+    # edges before the first one allowed (the 2nd after clk_core edge 520) are dropped (DROPPED 1),
+    # and the shot whose beat 0 falls on that edge is taken. The first of these shots makes an
+    # exact frame.
     # A BIST START written in the stretched cycle reaches the core together with the full FIFO, so
     # the BIST is taken in the first slot, no pixel is accepted and PIXELS reads 0.
     rng = random.Random(25)
@@ -1369,6 +1415,31 @@
     assert case.read(BIST) == BIST_DONE
     assert case.read(BIST_FAIL) == 0
     case.chip.resume()
+
+    # a read loading at the edge where the ring sees BUSY fall still finds DONE at 0
+    case.core_clock(LOCKED_CORE_PS)
+    case.write(BIST, BIST_START)
+    case.wait_core(BUSY_FALL_AT_EDGE_8)
+    assert case.read(BIST, mask=0xFFFF ^ BIST_BUSY) == 0
+    case.chip.finish_bist()
+    assert case.read(BIST) == BIST_DONE
+    case.chip.resume()
+
+    # a START executed at that edge of an injected BIST leaves DONE at 0, and FAIL, still 0
+    # before it, takes the failed result. INJECT does not change the length of a test.
+    case.write(BIST, BIST_INJECT | BIST_START)
+    case.wait_core(BUSY_FALL_AT_EDGE_8 - 16 * RING_CORE_CYCLES)
+    case.chip.finish_bist()
+    case.write(BIST, BIST_START)
+    case.chip.resume()
+    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
+    assert case.read(BIST_FAIL) == ALL_MACROS
+    case.wait_core(BIST_WAIT_CYCLES)
+    case.chip.finish_bist()
+    assert case.read(BIST) == BIST_DONE
+    assert case.read(BIST_FAIL) == 0
+    case.chip.resume()
+    case.core_clock()
     case.write(SHOTS, 1)
 
     # and in the clear after CORE_HOLD
@@ -1502,15 +1573,18 @@
 | reset | port | access | outcome | case |
 |---|---|---|---|---|
 | rst_n | register ring | the RING_WRITE that directly follows RESET, with its first bit sampled at ring_clk edge 3 (strobe low at edges 1 and 2) | the write is taken, the frame begins at that edge | reset_pin_mid_shot, status_clear_and_reset_edges (a BIST START) |
+| rst_n | register ring | the reads of BIST and BIST_FAIL after that write, with an injected BIST's result set before the reset in mid-shot | both read 0 | reset_pin_mid_shot |
 | rst_n | sensor | after SENSOR_CORE_EDGE 520 0, a plain BEAT at the last ts_clk edge before clk_core edge 520, a BEAT with ts_shot_start at the first edge after it and pixel (0,0) with beat 0 at the second | both lone beats are dropped (DROPPED reads 1), and the shot is taken | status_clear_and_reset_edges |
 | rst_n | depth bus | every reset of every case, the power-up one included | depth_clk toggles before clk_core edge 4, so within 3 core cycles (a bench check) | all |
 | SENSOR_HOLD | sensor | ts_clk is stopped across the release. TS_PERIOD restarts it (edge 1), two SENSOR_WAIT cycles follow, then a plain BEAT at edge 4, a BEAT with ts_shot_start at edge 5 and pixel (0,0) with beat 0 at edge 6 | both lone beats are dropped (DROPPED reads 1), and the shot is taken and ends the running frame | sensor_hold_mid_shot |
 | SENSOR_HOLD | register ring | the read of DROPPED that directly follows the write that clears the hold | DROPPED reads 1 | sensor_hold_mid_shot |
+| SENSOR_HOLD | register ring | the read of BIST that directly follows the write that clears the hold, set and cleared while a BIST runs after an injected one | BUSY 1, DONE 0 and FAIL 1, and BIST_FAIL reads 0x7FF, so the hold changes neither the test nor the held result | bist_mid_shot_and_after_shot_start |
 | SENSOR_HOLD | depth bus | the hold and its release | depth_clk never misses a toggle (a bench check) | sensor_hold_mid_shot |
 | CORE_HOLD | sensor | as for SENSOR_HOLD, but pixel (0,0) follows four SENSOR_WAIT cycles, so that beat 0 is at edge 6 | the shot is refused, because the core is still clearing its memories; the frame opens with the next shot start | core_hold_after_bist |
 | CORE_HOLD | sensor | as for rst_n, with clk_core edges counted from the write that clears the hold | as for rst_n, and the shot makes an exact frame | status_clear_and_reset_edges |
 | CORE_HOLD | register ring | the read of STATUS and BIST after the write that clears the hold | no event and no BIST is reported | core_hold_after_bist |
 | CORE_HOLD | register ring | a BIST START that directly follows the write that clears the hold | the start waits for the clear (BUSY 0) and the BIST runs when it ends | status_clear_and_reset_edges |
+| CORE_HOLD | register ring | the read of BIST that directly follows the write that clears a hold set in mid-BIST, with a START written while held | BUSY and DONE read 0, and no BIST follows | bist_mid_shot_and_after_shot_start |
 | CORE_HOLD | depth bus | as for rst_n | as for rst_n | all that use CORE_HOLD |
 
 The cases rely on these testbench behaviours: WAIT_EVENT returns while ts_clk is stopped, RING_CUT
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,8 +5,9 @@
 
 from binturong_model import (  # noqa: E402
     ALL_MACROS, ALL_ONES, BIST, BIST_BUSY, BIST_DONE, BIST_FAIL, BIST_FAILED, BIST_INJECT,
-    BIST_INJECTED, BIST_START, COLUMNS, CONTROL, CORE_HOLD, DROPPED, LINE_ERROR, NO_HIT, OVERRUN,
-    SENSOR_HOLD, SHORT_SHOT, SHOT_PIXELS, SHOTS, SLOTS_LO, SNAPSHOT, STATUS, THRESHOLD, WINDOW,
+    BIST_INJECTED, BIST_START, COLUMNS, CONTROL, CORE_HOLD, DROPPED, ID, LINE_ERROR, NO_HIT,
+    OVERRUN, SENSOR_HOLD, SHORT_SHOT, SHOT_PIXELS, SHOTS, SLOTS_LO, SNAPSHOT, STATUS, THRESHOLD,
+    WINDOW,
     BinturongChip, PixelPath, VoteMemory,
     leading_candidate, pack_candidates, pixel_word, strongest_hit, unpack_candidates,
     update_candidates, vote_bin,
@@ -274,7 +275,7 @@
     chip.resume()
     chip.ring_write(BIST, 0)
     chip.ring_write(BIST, BIST_START)
-    assert chip.ring_read(BIST) == BIST_BUSY | BIST_DONE | BIST_FAILED
+    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED
 
     chip.ring_write(CONTROL, CORE_HOLD)
     assert chip.ring_read(BIST) == 0 and chip.ring_read(BIST_FAIL) == 0
@@ -319,3 +320,94 @@
         assert chip.ring_read(STATUS) == SHORT_SHOT
         frames.append(chip.frames)
     assert frames[0] == frames[1]
+
+
+def test_id_carries_function_revision_1():
+    chip = BinturongChip()
+    assert chip.ring_read(ID) == 0xB1D1
+    chip.ring_write(ID, 0)
+    assert chip.ring_read(ID) == 0xB1D1
+
+
+def finished_bist(inject=0):
+    chip = BinturongChip()
+    chip.resume()
+    chip.ring_write(BIST, inject | BIST_START)
+    chip.finish_bist()
+    chip.resume()
+    return chip
+
+
+def test_start_clears_done_until_its_own_test_ends():
+    # FAIL and BIST_FAIL keep the injected result while the clean test runs
+    chip = finished_bist(BIST_INJECT)
+    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
+    chip.ring_write(BIST, BIST_START)
+    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED
+    assert chip.ring_read(BIST_FAIL) == ALL_MACROS
+    chip.finish_bist()
+    assert chip.ring_read(BIST) == BIST_DONE and chip.ring_read(BIST_FAIL) == 0
+
+
+def test_only_a_start_or_a_core_reset_clears_done():
+    chip = finished_bist(BIST_INJECT)
+    chip.ring_write(BIST, 0)
+    chip.ring_write(SHOTS, 1)
+    chip.ring_write(STATUS, SHORT_SHOT)
+    chip.ring_write(SNAPSHOT, 1)
+    chip.ring_cut(BIST, BIST_START, 23)
+    chip.ring_write(CONTROL, SENSOR_HOLD)
+    chip.ring_write(CONTROL, 0)
+    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED
+    assert chip.ring_read(BIST_FAIL) == ALL_MACROS
+
+
+def test_start_during_a_readout_clears_done_before_busy():
+    chip = finished_bist()
+    chip.ring_write(SHOTS, 1)
+    send(chip, image(lambda row, column: [400]))
+    assert chip.core_state == "readout"
+    chip.ring_write(BIST, BIST_START)
+    assert chip.ring_read(BIST) == 0
+    chip.resume()
+    assert chip.ring_read(BIST) == BIST_BUSY
+
+
+def test_start_during_a_bist_leaves_done_open_until_the_second_ends():
+    chip = finished_bist()
+    chip.ring_write(BIST, BIST_INJECT | BIST_START)
+    chip.ring_write(BIST, BIST_INJECT | BIST_START)
+    assert chip.ring_read(BIST) == BIST_BUSY | BIST_INJECTED
+
+    # DONE rises with the first result if the ring sees BUSY fall between the tests
+    chip.finish_bist()
+    chip.resume()
+    assert chip.uncertain_bits(BIST) == BIST_DONE | BIST_FAILED
+    assert chip.ring_read(BIST) & ~chip.uncertain_bits(BIST) == BIST_BUSY | BIST_INJECTED
+    chip.finish_bist()
+    assert chip.uncertain_bits(BIST) == 0
+    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
+
+
+def test_start_at_the_end_of_a_bist_leaves_done_low():
+    chip = BinturongChip()
+    chip.resume()
+    chip.ring_write(BIST, BIST_INJECT | BIST_START)
+    chip.finish_bist()
+    chip.ring_write(BIST, BIST_START)
+    assert chip.ring_read(BIST) == BIST_FAILED
+    assert chip.ring_read(BIST_FAIL) == ALL_MACROS
+    chip.resume()
+    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED
+    chip.finish_bist()
+    assert chip.ring_read(BIST) == BIST_DONE and chip.ring_read(BIST_FAIL) == 0
+
+
+def test_start_while_the_core_is_held_leaves_done_low():
+    chip = finished_bist()
+    chip.ring_write(CONTROL, CORE_HOLD)
+    chip.ring_write(BIST, BIST_START)
+    assert chip.ring_read(BIST) == 0 and not chip.bist_requested
+    chip.ring_write(CONTROL, 0)
+    chip.resume()
+    assert chip.core_state == "run" and chip.ring_read(BIST) == 0
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -9,7 +9,7 @@
   localparam int RESET_PS = 1_000_000;
   localparam int SETTLE_PS = 400_000;
   localparam int RUN_PS = 16_000_000;
-  localparam logic [15:0] ID_VALUE = 16'hB1D0;
+  localparam logic [15:0] ID_VALUE = 16'hB1D1;
   localparam int REPORT_LIMIT = 10;
 
   logic [19:0] ts_data = '0;
