Release notes, 1.0
==================

Release 1.0 of Binturong-DPU is the commit tagged ``v1.0``. Its design files (RTL, constraints, flow, sign-off configuration and scripts) equal those of commit ``20e5476``, and the commits after it change only documents and run records.

Sign-off
--------

The seventh whole sign-off run built the chip with ``make signoff`` from a clean checkout of ``20e5476``, with ``build/`` empty, and ended ``SIGNOFF PASS binturong: 28 passed``. The project's own checks passed in the same run: flat timing through the pads at slow and fast, the scan shift simulation through all four chains, the four-state reset check, the pad order, the utilization and the supply pad currents. ``signoff run --release`` on that layout, from a checkout whose design files are the same and with the locked limits beside it, ended ``SIGNOFF PASS binturong: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the lock and the record check passing. The record check compared the run with the fifth run's recorded figures, which the seventh run's match to within 1 um2 of cell area and 0.0001 mW of power.

=====================================  ========================================================
figure (seventh run)                   value
=====================================  ========================================================
setup WNS, slow / typical / fast       +0.113 / +2.746 / +3.013 ns
hold WNS func, slow / typical / fast   +0.121 / +0.218 / +0.093 ns
hold WNS shift, slow / typical / fast  +0.357 / +0.218 / +0.093 ns
slew, capacitance, fanout              0 pins over at every corner
clock slew                             120.5 ps at typical (at most 150)
antenna                                0 nets
DRC / LVS                              0 counted / 26 of 26
static IR drop                         0.28% on VDD, 0.25% on VSS
power on the workload (estimate)       44.96 mW at typical, 13.09 mW of it in the pad cells
=====================================  ========================================================

Views
-----

``make signoff`` built the hand-off views of the signed layout in ``build/views``: the GDS with seal ring and fill that sign-off read, the LEF abstract, Liberty timing models at slow, typical and fast (each within 0.010 ns of flat timing at its corner), the logical and the physical netlist, SPEF at slow and fast, and the SDC of both modes. The integration notes (section Hand-off views) describe them. None of them is committed.

Not signed off
--------------

The integration notes (section Limitations) list what sign-off does not cover. In short: the recommended ``Pad.fR`` markers at the bond pads are not counted, the pad cells' own rails are outside the IR run, the south core supply pads carry almost no current because the core ring joins the pad ring only on the east and west, the SRAM timing is an abstract model, the ``clk_core`` duty cycle is a board requirement that the constraints do not time, and no test patterns or fault coverage have been made. The board timing sheet and the integration notes take their figures from the fifth run's layout (commit ``e079f53``), which differs from the released layout by one buffer size. The board margins were taken again on the released layout and are unchanged.
