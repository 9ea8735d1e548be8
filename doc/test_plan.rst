Test plan
=========

The chip is verified against the interface specification by a self-checking top-level testbench and by the sign-off checks. The reference model, written from the interface specification, generates each case: the programs of the sensor and host threads and the depth frames that the bench must receive. Every run, check and script below is planned, and its result goes into the run records when it has been done.

Testbench
---------

The bench drives the sensor port and the register ring from two threads, each running the program of the case selected with ``+case=NAME``. A depth monitor compares each frame with the model's, reports the first differing pixel, and fails on a byte outside a frame, a short frame or an unexpected frame. Two assertions run in every case: the depth outputs change only at the rising edge of ``clk_core`` inside the high phase of ``depth_clk``, and no macro is accessed on the edge before or after an edge of ``A_BIST_EN``. A watchdog ends a run that stops making progress.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does
     - Covers
   * - workload
     - Frames of several shots at the rated clocks (115, 100 and 10 MHz) with random idle beats and a scene of several depths and dark pixels. Back-to-back shots. Prints ``FIGURE core_cycles_per_pixel``, and its activity gives the power figure.
     - throughput, review 1, 2, 9 and 15, second review 4
   * - capacity
     - ``ts_clk`` at 115 MHz with back-to-back shots and no idle beats for two frames. STATUS and DROPPED must read 0.
     - review 1
   * - settings
     - Reset values of all registers, unused and read-only addresses, frames cut short. WINDOW and THRESHOLD written mid-shot and next to a shot start, SHOTS lowered below the current count, threshold 0 with dark pixels, a STATUS clear next to a new event.
     - review 4, 8 and 11, second review 3
   * - sensor_reset
     - SENSOR_HOLD after pixel (20,9) in mid-frame, ``ts_clk`` stopped in a frame's last shot, the first shot start after the release.
     - review 3, second review 1
   * - core_reset
     - CORE_HOLD mid-shot and mid-readout after an odd number of BIST starts, START and SNAPSHOT written while held, a ring access in the first frame after the release and a shot start at the first cycle it is taken.
     - review 4 and 10, second review 2 and 5
   * - chip_reset
     - ``rst_n`` asserted mid-frame and mid-readout at random phases of the three clocks, the first ring frame at the fourth edge and the first shot start at its bound.
     - resets of the interface specification
   * - bist
     - START just after a shot start, during a readout and during a BIST, INJECT with all macros failing, a BIST right after reset.
     - review 5, second review 2, 4 and 6
   * - overrun
     - A slowed ``clk_core`` that lets the FIFO overflow, an overrun on a shot-start pixel, a shot start in the next beat, a shot start during a readout, the DROPPED count.
     - review 10, meeting requests
   * - short_shots
     - Shots of fewer than 130 pixels back to back, an early end of a frame's last shot, half pixels, pixels outside a shot, line errors, a shot start against the 128-slot time-out, SHOTS at 0.
     - second review 1, meeting requests

The runs must pass on the RTL, on the synthesized netlist and on the final netlist, and together they must finish within 40 seconds under Verilator, so most frames are kept to a few shots.

Sign-off
--------

``signoff run`` judges the design with its own checks: the bench on the RTL and both netlists, coverage (90% of lines and branches, from RTL freeze), mutants (85% of 30 over all modules and 70% of 20 in control logic, from the first landing whose bench passes), equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, clocks and skew at port registers, electrical limits, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The throughput target is a goal on the bench figure ``core_cycles_per_pixel``. A surviving mutant is answered with a better test.

The project's own scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - What it checks
   * - scan shift
     - A pattern shifted through each of the four chains on the final netlist emerges after exactly the chain's length.
   * - four-state
     - An Icarus simulation of the synthesized netlist with the kit's cell models, in which ``depth_clk``, ``depth_valid``, ``depth_frame_start`` and ``ring_out`` are never unknown after reset.
   * - pad order
     - Each pad of the final database sits on its edge in the order of the pad table, the north row abutted west to east with bus bits ascending.
   * - I/O budgets
     - The SDC of each mode carries the delays, loads and edges of the board timing sheet, and each port's slack in the sign-off reports is positive.
   * - supply pads
     - Each supply pad's current from the IR run is within the technology LEF's DC limit of its connection.
   * - floorplan (CI)
     - The placed design and the flow's settings keep 52% starting utilization, the macro positions, orientations and halos of the specification, the pin sides, routing on Metal1 to Metal5, and four chains balanced within 5%.

The chip is one level, so the sign-off timing of the flat layout through the pad cells is the flat timing handed over, and no script of its own is needed for it. CI runs ``signoff run --only lock,design,bench`` with mutants, the flow through global placement, ``signoff run --early`` and the floorplan script on every landing.

Mutant survivors
----------------

The first mutant check left six of its drawn mutants alive. The cases named below were extended for them, within the same eleven runs, and the check was run again. It now catches 29 of the 30 mutants drawn over all modules and all 20 drawn in control logic (one more control mutant was proved equivalent and replaced). The eleven runs take 16 to 19 s of simulation together, depending on the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Result
     - Test or reason
   * - ``vote_lane.sv`` line 148, lane 0: the weakest-candidate comparison of candidate 1 against candidate 3 stuck at 1
     - caught
     - ``capacity_ts_115mhz``, frame 1. Each pixel of every vote bank votes one of 22 bin orders, or a random one, over 11 shots at threshold 0. In the order 1, 1, 2, 3, 4, 2, 2 the fourth bin must replace the empty candidate 3 while candidate 1 holds a larger count than it, and a lane that also replaces candidate 1 ends with the first bin of the order leading at count 2 instead of the second at count 3. The orders hold such a case for each comparison of the weakest and the leading choice, forced either way.
   * - ``vote_ram.sv`` line 58, lane 2: ``compare_last`` without reset
     - not observable
     - ``compare_last`` is read only by the BIST mismatch register, ANDed with the comparison of ``dout`` against ``expect_last``. A reset clears both of these to 0, and the lane clock does not run until the reset has ended, so at the first edge after any reset the comparison is false whatever ``compare_last`` holds. From that edge on it follows ``bist_compare`` again, so ``bist_mismatch`` is the same in every cycle.
   * - ``vote_lane.sv`` line 179, lane 2: count bit 7 of candidate 2 stuck at 0 in the leading-candidate result
     - caught
     - ``vote_count_255``. Its first 131 shots run to pixel (18,17), so pixels up to (16,15) vote in them. Pixels (0,13), (8,13) and (16,13) end with the leading candidate at index 2 and count 129, and columns 12 and 14 do the same for index 1 and 3. Banks 3 to 5 do not reach counts of 128, because that takes 128 shots of at least 2,700 pixels, which would more than double the run's 6 s.
   * - ``mbist.sv`` line 154: ``phase == MARCH`` stuck at 1 for the broadcast access registers
     - caught
     - ``bist_mid_shot_and_after_shot_start``. The mutant also reads the macros outside the March elements, with the expectation of the previous run. A BIST without INJECT that directly follows an injected one must pass, and in the mutant it fails all six vote macros. The access next to the ``A_BIST_EN`` edges is also seen by the wrappers' idle-rule assertion.
   * - ``reg_ring.sv`` line 121: ``header_addr == ADDR_THRESHOLD`` inverted in the settings-busy level
     - caught
     - ``settings_mid_shot_and_edges``, frame 1. THRESHOLD is written between the two shots, and the second shot starts about 1.5 us after a write frame to ID has begun, between its edges 8 and 24. That shot must take the new settings. The mutant raises the settings-busy level for the ID write, and the shot keeps the old copy.
   * - ``reg_ring.sv`` line 291: the BIST result taken in every ``ring_clk`` cycle
     - caught
     - ``bist_mid_shot_and_after_shot_start``. While the BIST after the injected one runs, BIST reads BUSY, DONE and FAIL, and BIST_FAIL reads 0x7FF, until BUSY falls. The mutant shows the cleared result of the running BIST.
