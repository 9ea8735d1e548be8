Integration notes
=================

Binturong-DPU replaces the processor of the short-range lidar board. It takes the timestamp bus of the 64 x 48 SPAD sensor die, talks to the host FPGA over the register ring and sends depth frames to the FPGA on the depth bus. Its 71 pads bond to the 72-lead QFN of the previous part, so the board keeps its footprint and pinout. The die is 3,762 x 1,812 um, fixed at RTL freeze (commit ``0d85375``). Its width is set by the north pads, and its height by the synthesized cell area at 52% starting utilization.

Supplies
--------

===============  ================================  ========  ==============  ====================================
Supply           Pads                              Nominal   Range           Current, estimate
===============  ================================  ========  ==============  ====================================
VDD, VSS         six pairs, west, east and south   1.2 V     1.08 to 1.32 V  about 36 mA, grid sized for 80 mA
IOVDD, IOVSS     four pairs, north and south       3.3 V     3.0 to 3.6 V    about 10 mA during a readout
===============  ================================  ========  ==============  ====================================

The core range is that of the kit's SRAM datasheets and the I/O range that of the pad library's corners. The I/O current is that of the 11 depth outputs into 10 pF at 3.3 V while a frame is sent (1.9 mA for ``depth_clk`` and up to 0.95 mA for each data bit). These outputs switch together on 30 mA drivers next to the two north I/O supply pairs (pads 36 to 39), so the board's decoupling for IOVDD belongs at those pins.

Pads and board load
-------------------

The pad table gives each pad with its edge, position and cell. All signal pads switch at IOVDD levels. Inputs use ``sg13g2_IOPadIn``. The depth bus and ``depth_clk`` use ``sg13g2_IOPadOut30mA``, whose edges stay short into the board's 10 pF, and ``ring_out`` and ``scan_out`` use ``sg13g2_IOPadOut16mA``. Every output is timed with 10 pF of board load and every input with edges of at most 1.0 ns.

Clocks
------

=============  =======  ============  =====================================================
Clock          Pad      Frequency     Source
=============  =======  ============  =====================================================
``clk_core``   south    115 MHz       board oscillator
``ts_clk``     north    100 MHz       sensor, forwarded with the timestamp bus
``ring_clk``   east     10 MHz        host FPGA
``depth_clk``  north    57.5 MHz      the chip, forwarded with the depth bus
=============  =======  ============  =====================================================

The three input clocks need no phase relation. Their duty cycle and jitter requirements are in the board timing sheet.

Power-up and reset
------------------

1. Drive ``rst_n`` low and bring up VDD and IOVDD.
2. Start ``clk_core`` and ``ring_clk``. Release ``rst_n`` once both supplies are in range and its minimum low time (the board timing sheet) has passed.
3. Hold ``ring_strobe`` low until the first ring frame, which may begin at the fourth rising edge of ``ring_clk`` after the release. Read ID (0xB1D0) to check the ring.
4. The core clears its memories and takes a shot start about 4.6 us after the release (the interface specification, section Resets, gives the bound).
5. Run the BIST if required, write the settings and start the laser.

``rst_n`` resets everything. CORE_HOLD and SENSOR_HOLD reset parts of the chip without losing the register ring, as the interface specification describes.

Host duties
-----------

The host must:

- Write WINDOW, THRESHOLD and SHOTS at any time. A new window or threshold applies from the next shot and a new SHOTS value from the next frame.
- Keep the laser idle from the end of a frame's last shot until the depth frame has been sent, about 110 us at 115 MHz. Shots in that time are lost and counted in DROPPED.
- Accept a frame only when it has 6,144 bytes and begins with ``depth_frame_start``. A core reset cuts a frame short.
- Read STATUS and clear it by writing ones. SHORT_SHOT means that a shot ended early and the votes of its last 130 pixels were cancelled. OVERRUN means that the sensor outran the core, and LINE_ERROR that a line flag was out of place.
- Run the BIST by writing START, waiting until BUSY reads 1 and then until it reads 0, and checking DONE, FAIL and BIST_FAIL. A BIST drops the frame in progress. INJECT is written only while BUSY reads 0.
- Measure the throughput by writing SNAPSHOT and reading SLOTS_LO, SLOTS_HI, PIXELS_LO and PIXELS_HI in later ring frames.
- Set SENSOR_HOLD whenever ``ts_clk`` is stopped. The core ends a refusal only after seeing the capture logic discard, which needs ``ts_clk`` or the sensor-side reset, so a stopped ``ts_clk`` would otherwise hold off the next frame and a BIST start.
- Set and clear SENSOR_HOLD to resynchronize with the sensor, or CORE_HOLD to restart the core with the configuration kept.

Test mode and scan
------------------

On the board ``test_mode``, ``scan_en`` and ``scan_in`` are tied low, and ``scan_out`` is left open. For the scan test the tester sets ``test_mode`` and ``scan_en`` to 1, holds ``rst_n`` high and drives one 25 MHz clock on ``clk_core``, ``ts_clk`` and ``ring_clk``. With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` reaches the registers directly, and all clock gates are open. Four chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,443 to 1,444 flops each in the first placement. The tester changes ``test_mode`` and ``scan_en`` only while the clocks are stopped, holds the functional inputs and masks the functional outputs while it shifts. The SRAMs are not on the chains and are tested by the BIST in functional mode.
