Interface specification
=======================

This document defines what is seen at the ports and in the registers of ``binturong_chip``. Inputs are sampled at the rising edge of their clock and outputs change after a rising edge of its clock, except where stated. Pixel positions are written (row, column), with rows 0 to 47 and columns 0 to 63, and raster order runs along a row first.

Ports
-----

The chip has 51 signal ports. Its 20 supply pads are listed in the pad table.

=====================  ====  =====  ==========  ==================================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  ==================================================
``ts_clk``             in    1                  sensor forwarded clock, 100 MHz
``ts_data``            in    20     ts_clk      two 10-bit timestamps per beat
``ts_valid``           in    1      ts_clk      beat qualifier
``ts_line_start``      in    1      ts_clk      first pixel of a row, on its beat 0
``ts_shot_start``      in    1      ts_clk      first pixel of a shot, on its beat 0
``depth_clk``          out   1                  ``clk_core`` divided by two, forwarded
``depth_data``         out   8      depth_clk   bin or count byte
``depth_valid``        out   1      depth_clk   byte qualifier
``depth_frame_start``  out   1      depth_clk   first byte of a frame
``clk_core``           in    1                  core clock, 115 MHz
``rst_n``              in    1      none        chip reset, active low, asynchronous
``ring_clk``           in    1                  register ring clock, 10 MHz
``ring_in``            in    1      ring_clk    serial frame data
``ring_strobe``        in    1      ring_clk    frame qualifier
``ring_out``           out   1      ring_clk    serial read data
``scan_en``            in    1      static      scan shift enable, 0 in functional use
``test_mode``          in    1      static      test mode, 0 in functional use
``scan_in``            in    4      clk_core    scan chain inputs, shift mode only
``scan_out``           out   4      clk_core    scan chain outputs, shift mode only
=====================  ====  =====  ==========  ==================================================

Sensor port
-----------

A beat is a rising edge of ``ts_clk`` with ``ts_valid`` high. A pixel takes two beats. Beat 0 carries t0 on ``ts_data[9:0]`` and t1 on ``ts_data[19:10]``, and beat 1 carries t2 and t3 in the same places. The pixel word is p[39:0] = {t3, t2, t1, t0}, so timestamp k is p[10k+9:10k]. A timestamp counts 250 ps per LSB, and 0x3FF means no hit. Cycles with ``ts_valid`` low may fall between any two beats.

A shot is 3,072 pixels in raster order. ``ts_shot_start`` is high on beat 0 of pixel (0,0), and ``ts_line_start`` is high on beat 0 of each pixel in column 0, pixel (0,0) included. The line flag is read on beat 0 only, and ``ts_shot_start`` must be low on beat 1, because a beat with it high always starts a new pixel. Both flags are ignored without ``ts_valid``.

The capture logic is either discarding or capturing. It discards after any reset of the sensor side, after an overrun and while the core refuses pixels. A beat with ``ts_shot_start`` high that arrives while the core accepts pixels ends the discarding and becomes beat 0 of a new pixel. While capturing, beats alternate between beat 0 and beat 1, and each beat 1 writes the pixel with the flags of its beat 0 into the pixel FIFO (8 entries). A beat with ``ts_shot_start`` high always starts a new pixel, and a half pixel before it is dropped without being counted.

A completed pixel that finds the FIFO full is dropped, sets ``STATUS.OVERRUN`` and returns capture to discarding until the next ``ts_shot_start``. ``DROPPED`` counts one for each pixel dropped on overrun and one for every second valid beat of each discarding period. The beat that ends the discarding is not counted.

The core takes one pixel in each slot of two core cycles that begins with a pixel in the FIFO, which is 57.5 Mpixel/s at 115 MHz. At 100 MHz the sensor sends at most 50 Mpixel/s.

Shots and frames
----------------

The core keeps the input position. A pixel with the shot flag starts a new shot at (0,0), and any other pixel of an active shot advances the column, wrapping from 63 to 0 with the next row. A pixel that arrives while no shot is active is discarded. ``STATUS.LINE_ERROR`` is set by a shot pixel whose line flag differs from (column = 0).

A shot ends in one of three ways:

1. At its 3,072nd pixel, which is a complete shot.
2. When a pixel with the shot flag arrives while the shot is active.
3. After 128 consecutive slots in which the core accepts pixels, a shot is active and the FIFO is empty (256 core cycles, 2.23 us).

Cases 2 and 3 are early ends. They set ``STATUS.SHORT_SHOT``. Each shot that ends counts toward the frame, so the sensor must not pause for 128 slots inside a shot.

A frame starts with the first shot start that the core accepts after a reset, a readout or a BIST. Its number of shots S is the ``SHOTS`` value in the settings copy of that first shot (0 acts as 1). The frame ends when the count of ended shots reaches S. If a shot ends by case 2 and that ends the frame, the pixel that carries the shot flag is dropped with its shot and sets no status bit.

At the end of a frame the core refuses pixels and runs, in this order:

==========  ==============================================================  ================
Step        Action                                                          Length
==========  ==============================================================  ================
Flush       130 pixels of all ones, one per slot, push the last pixels out  260 core cycles
Drain       wait until no vote is in flight                                 a few cycles
Readout     3,072 pixels in raster order, 4 core cycles each                12,288 cycles
Resume      see below                                                       about 10 cycles
==========  ==============================================================  ================

Resume ends a refusal. It waits until the capture logic has been seen discarding for 4 consecutive core cycles and the FIFO is empty, and it discards whatever it reads from the FIFO meanwhile. It then accepts pixels again with a shot count of 0. The capture logic takes the first ``ts_shot_start`` that it samples no more than 32 core cycles plus 3 ``ts_clk`` cycles after ``depth_valid`` falls at the end of the frame. Pixels and shot starts before that are discarded, so the laser must stay idle from the frame's last shot until then.

Processing
----------

Each pixel of a shot is scored against its 24 neighbours, the pixels at row and column offsets from -2 to 2 other than (0,0). A neighbour outside rows 0 to 47 or columns 0 to 63 has no hits, so pixels of another shot never take part. A centre hit tc and a neighbour hit tn match when both are valid (not 0x3FF) and abs(tc - tn) <= W, computed without wrap, where W is the window.

The count of a valid centre hit is the number of its matches among the 96 neighbour hits (0 to 96). The kept hit is the valid hit with the largest count, the one with the lowest index on ties. The pixel votes when it has a kept hit and the count of that hit is at least the threshold T. A pixel without a valid hit never votes, also when T is 0. The vote carries the bin t[9:2] of the kept hit, in 1 ns steps.

A shot's pixels are scored with the window and threshold of the settings copy taken at that shot's start (see Register ring). The core takes that copy at each shot start, unless the settings-busy level is high, in which case the previous copy is used.

Each pixel has one 64-bit vote word with four candidates. Candidate i sits at bits [16i+15:16i], with its bin in the upper byte and its count in the lower byte. A vote with bin b updates the word as follows:

1. If a candidate with a nonzero count has bin b, the lowest such candidate increments its count, saturating at 255.
2. Otherwise the weakest candidate (the smallest count, the lowest index on ties) becomes bin b with count 1.

The leading candidate is the one with the largest count, the lowest index on ties. An all-zero word gives bin 0 and count 0.

Votes are cancelled in two cases. At an early end, the votes of the last 130 shot pixels that the core accepted before the end are cancelled, whichever shot they belong to, because their neighbourhoods are incomplete. After a core reset, a BIST and the end of each frame, nothing left in the line buffers or the window votes. Every centre is cancelled until the pixel (0,0) of the next accepted shot reaches the centre, and that shot votes normally. At the end of a frame this starts once the flush pixels have brought the frame's last pixels to the centre and their votes are done. No other vote is lost, and each pixel votes at most once in each shot.

Depth bus
---------

``depth_clk`` is ``clk_core`` divided by two (17.39 ns) and rises on a falling edge of ``clk_core``. It is held low while the core is in reset. ``depth_data``, ``depth_valid`` and ``depth_frame_start`` change only at the rising edge of ``clk_core`` inside the high phase of ``depth_clk``, half a core period after ``depth_clk`` rises. The receiver samples them at the rising edge of ``depth_clk``.

A frame is 6,144 consecutive bytes, one per ``depth_clk`` period, two for each pixel in raster order. Byte 0 is the bin and byte 1 the count of the pixel's leading candidate. ``depth_valid`` is high with each byte of the frame, and ``depth_frame_start`` is high with byte 0 of pixel (0,0) only. Outside a frame all three are 0. Each vote word is cleared when it is read out.

Register ring
-------------

A frame on the ring is 24 bits, sent MSB first while ``ring_strobe`` is high. It begins at the first rising edge of ``ring_clk`` with ``ring_strobe`` high after a cycle with it low, or after reset. Counting that edge as edge 1:

==========  ===================================================================
Edge        Event
==========  ===================================================================
1           bit 23 sampled, 1 for a write and 0 for a read
2 to 8      address bits 22 to 16 sampled
8           a read loads the register, and a write to WINDOW, THRESHOLD or SHOTS raises the settings-busy level
9 to 24     data bits 15 to 0 sampled (ignored in a read)
24          a write is executed, and the settings-busy level falls
==========  ===================================================================

In a read, ``ring_out`` carries data bit 15 - j from edge 8 + j to edge 9 + j (j = 0 to 15), so the host samples bit 15 at edge 9 and bit 0 at edge 24. At all other times ``ring_out`` is 0. Bits after the 24th are ignored until ``ring_strobe`` returns low. A frame in which ``ring_strobe`` falls before the 24th bit does nothing, and a settings-busy level that it raised falls with the strobe. ``ring_strobe`` must be low for at least one cycle between frames.

======  ===========  ======  ======  ====================================================
Addr    Name         Access  Reset   Fields
======  ===========  ======  ======  ====================================================
0x00    ID           R       0xB1D2  constant, [3:0] function revision
0x01    CONTROL      RW      0x0000  [0] SENSOR_HOLD, [1] CORE_HOLD
0x02    WINDOW       RW      0x0008  [9:0] coincidence window W, 250 ps per LSB
0x03    THRESHOLD    RW      0x0004  [6:0] minimum count T
0x04    SHOTS        RW      0x0008  [7:0] shots per frame S, 0 acts as 1
0x05    BIST         RW      0x0000  see below
0x06    BIST_FAIL    R       0x0000  [4:0] line-buffer macros 0 to 4, [10:5] vote macros 0 to 5
0x07    STATUS       R, W1C  0x0000  [0] SHORT_SHOT, [1] OVERRUN, [2] LINE_ERROR
0x08    DROPPED      R       0x0000  pixels dropped by the sensor side, wraps at 16 bits
0x09    SNAPSHOT     W       0x0000  [0] write 1 to take a snapshot of the counters
0x0A    SLOTS_LO     R       0x0000  snapshot of SLOTS [15:0]
0x0B    SLOTS_HI     R       0x0000  snapshot of SLOTS [31:16]
0x0C    PIXELS_LO    R       0x0000  snapshot of PIXELS [15:0]
0x0D    PIXELS_HI    R       0x0000  snapshot of PIXELS [31:16]
======  ===========  ======  ======  ====================================================

Unused bits and other addresses read 0. Writes to other addresses and to read-only registers are ignored, and SNAPSHOT reads 0. Bits of STATUS are sticky and are cleared by writing 1.

=====  =====================================  ===========================================
Bit    BIST, write                            BIST, read
=====  =====================================  ===========================================
0      START, 1 starts a BIST, not stored     BUSY
1      INJECT, stored                         DONE, the BIST of the last START has ended
2                                             FAIL, OR of BIST_FAIL
3                                             INJECT
=====  =====================================  ===========================================

A BIST runs March C- on all 11 macros in about 5,130 core cycles (45 us) and leaves all words zero. ``BUSY`` is 1 from the moment the core takes the start until the test ends. A START write clears DONE at the ``ring_clk`` edge that executes it (edge 24 of the write frame). When BUSY falls, DONE is set and FAIL and BIST_FAIL take the result, which they keep until the next test ends. A start waits for a running clear or readout to finish, so BUSY can still read 0 for the length of a readout (about 107 us) after a START, while DONE reads 0. Software that runs tests in a row writes each START and then polls until DONE reads 1. With INJECT set, the final read pass of the next BIST expects ones, so every macro fails. INJECT must not change while BUSY is 1, so a START written during a BIST must repeat the stored INJECT value. A START uses the INJECT value of its own write.

ID[3:0] is the function revision, 2 from release 1.3 (ID 0xB1D2). Parts of revision 1 (ID 0xB1D1, release 1.2) can lose the vote of pixel (0,0) of a 131-pixel shot that the next shot start cuts in the following slot, or score it with the next shot's settings, and two events of one STATUS bit less than a ``ring_clk`` period apart can leave that bit at 0. Parts of revision 0 (ID 0xB1D0, releases up to 1.1.1) have the same faults, and they also leave DONE at 1 from the end of the first BIST until the next core reset.

SLOTS counts the slots that begin with a pixel in the FIFO while the core accepts pixels, and PIXELS counts the pixels taken from the FIFO in them, also those discarded outside a shot and a shot-flag pixel dropped with its shot. ``core_cycles_per_pixel`` is 2 x SLOTS / PIXELS. A write of 1 to SNAPSHOT copies both 32-bit counters and clears them. The copy reaches SLOTS_* and PIXELS_* within 4 ``ring_clk`` cycles, so it can be read from the next ring frame on.

A CONTROL bit puts its part of the chip into reset at once and releases it within 3 cycles of that part's clock. A STATUS bit is set within 3 ``ring_clk`` cycles of its event. DROPPED follows the sensor side within 3 ``ring_clk`` cycles.

Resets
------

``rst_n`` asserts asynchronously and is released through a synchronizer in each domain. CONTROL holds the sensor side or the core in reset for as long as its bit is 1. The register ring has no reset of its own.

===============  ==========================================  ===================================================
Reset            Held in reset                               Cleared, kept
===============  ==========================================  ===================================================
``rst_n``        everything                                  all registers return to their reset values
CORE_HOLD        core, pixel FIFO at both ends, sensor side  BUSY, DONE, FAIL, BIST_FAIL and DROPPED cleared, the running frame and the counters lost, other registers kept
SENSOR_HOLD      sensor side, pixel FIFO at both ends        DROPPED cleared, other registers kept
===============  ==========================================  ===================================================

While the core is in reset, ``depth_clk`` is held low and the other depth outputs are 0, so a frame in progress stops short. A receiver must drop a frame that ends before 6,144 bytes. While the sensor side or the core is in reset, the sensor port takes nothing.

A sensor-side reset alone leaves the core running. Pixels waiting in the FIFO are lost, and a running shot ends early by the time-out, or by the next shot start if the sensor resumes sooner. After a core reset, the core writes zero to every vote word and line-buffer word (512 core cycles) and then resumes. A BIST or SNAPSHOT written while the core is held in reset is ignored, and no reset alone creates a status event, a BIST start or a snapshot. A core reset also drops a START that waits.

The first transfer that each port accepts after a reset is given below. Edges are the rising edges of the port's own clock, counted from the rise of ``rst_n`` or from the ``ring_clk`` edge that writes the CONTROL bit to 0 (edge 24 of the write frame). Edge 1 is the first edge after that event, and the domain's reset synchronizer releases at edge 2.

===============  ==================================================  ===========================================
Reset            Sensor port, first ``ts_shot_start`` taken          Register ring and depth bus
===============  ==================================================  ===========================================
``rst_n``        sampled at ``ts_clk`` edge 6 or later, and at the   first frame bit sampled at ``ring_clk``
                 2nd ``ts_clk`` edge after ``clk_core`` edge 520     edge 3, ``ring_strobe`` low at edges 1
                 or later                                            and 2. ``depth_clk`` toggles within 3
                                                                     core cycles
CORE_HOLD        the same                                            ring not affected. ``depth_clk`` toggles
                                                                     within 3 core cycles
SENSOR_HOLD      sampled at ``ts_clk`` edge 6 or later, while the    not affected
                 core accepts pixels
===============  ==================================================  ===========================================

The capture logic refuses shot starts for four ``ts_clk`` cycles after the sensor side's reset synchronizer releases, so that its synchronizer of the core's refuse level has settled first. It also refuses them while the core refuses pixels. When the core's refuse level falls, the first shot start that can be taken is the one sampled at the 2nd ``ts_clk`` edge after the fall. After ``rst_n`` and CORE_HOLD the core refuses while it clears its memories and until resume ends, and the level falls at ``clk_core`` edge 520. Beats sampled before the first shot start that is taken are discarded and counted in DROPPED like any other discarded beat. These are the edges of the RTL. In silicon each synchronizer can take one more edge of its clock.

The depth bus sends its first frame when the first frame after the reset has been read out.

Meeting requests
----------------

Where two requests meet on one register, memory or state, the outcome is:

=========================================  ==============================================================================
Requests                                   Outcome
=========================================  ==============================================================================
ring write against the core's settings     The settings-busy level is high from edge 8 to edge 24 of a write to WINDOW,
copy at a shot start                       THRESHOLD or SHOTS. Reads and writes to other registers leave it low. A
                                           shot start that sees it high keeps the previous copy, and the first shot start
                                           that sees it low takes the new value whole. The level reaches the core within
                                           3 core cycles, so a shot start in those cycles may take either copy.
BIST start against pixels                  A start found while the core accepts pixels is taken at the next slot. The
                                           running frame is dropped without a readout or a status bit, votes in flight
                                           finish, the window is cleared and the test runs. A start during the flush,
                                           the drain, the readout or a clear waits for it to end. STARTs written while
                                           one waits run one test. A start during a BIST is held and runs after it.
                                           BUSY can then stay 1 from the first test to the end of the second, so the
                                           result of the first may never be shown. After the BIST the core resumes and
                                           the next frame starts at shot count 0.
START write against a running BIST         DONE is cleared at the write and the start is held. The core resumes for
                                           about 5 core cycles between the two tests. If the ring sees BUSY fall then,
                                           DONE rises at the end of the first test with its result, otherwise at the end
                                           of the second. Write START only while BUSY reads 0.
START write against the end of a BIST      A START write executed at the first ``ring_clk`` edge at which a read loads
                                           BUSY as 0 leaves DONE at 0, since the test that it asks for has not run. FAIL
                                           and BIST_FAIL take the result of the test that ended, and DONE rises at the
                                           end of the test that the write asks for.
readout against arriving pixels            The core refuses pixels from the end of the frame until resume ends. The
                                           capture logic discards them and counts them in DROPPED, and a shot start
                                           among them is lost with its shot.
overrun against shot start                 An overrun can hit the pixel that carries the shot flag. That pixel is
                                           dropped and its shot is discarded up to the next ``ts_shot_start``, and a
                                           shot still active in the core ends by the time-out. A shot start in the
                                           beat after the overrun is taken at once.
snapshot against counting                  The order is free. A slot and its pixel that fall in the cycle of the
                                           snapshot are counted together in exactly one of the two intervals.
W1C against a new event                    A STATUS write of 1 and a new event on the same bit at the same edge leave
                                           the bit set.
shot start against the 128-slot time-out   The order is free. If the time-out comes first, the next shot starts with the
                                           pixel that carries the shot flag, and if that pixel comes first it ends the
                                           shot by case 2. Either way the shot ends early once and counts once, and
                                           if it is the frame's last shot the pixel with the shot flag is lost.
core reset against a running BIST          The BIST stops, BUSY and DONE read 0, and the clear after the reset leaves
                                           all words zero.
vote against vote on one word              Two votes to one word are at least 130 pixels apart, so each update sees
                                           the result of the one before.
vote against readout                       The readout starts only when no vote is in flight.
=========================================  ==============================================================================
