Timing repair in the detailed router's session, trial
=====================================================

The repair on the routed layout (``flow/route_repair.tcl``, the route stage's hook after the first detailed route) was tried on the third sign-off run's global route (``5_1_grt.odb`` of the flow at ``a7bb8fc``), in a scratch work folder, with the run-time memory Liberty copies of ``63ae981`` and an uncommitted draft of the hook later committed as ``d3e1c05``, at four threads. The machine was replaced while its second antenna round ran, and the work folder and log went with it; the figures below were read from the log while the trial ran. The trial was not taken to fill, GDS, flat timing or sign-off.

Figures
-------

=========================================================  ===========================================
step                                                       figure
=========================================================  ===========================================
first detailed route                                       0 violations, about 1 h 40 min at 4 threads
before repair, slow (extracted as sign-off extracts)       setup -0.031 ns, hold -0.164 ns (depth outputs)
before repair, fast                                        hold -4.324 ns (depth outputs, mixed corners)
before repair, electrical                                  62 slew, 16 capacitance (mostly pad pins)
repair_design                                              78 buffers on 93 nets
repair_timing -setup                                       4 sizings, 1 pin swap, slow setup +0.078 ns
repair_timing -hold                                        0 buffers (RSZ-0064; the nets into output pads are held)
new or resized cells (FLW-0093)                            83
detailed_placement                                         largest move 114.8 um
incremental detailed route                                 3,133 violations at the first pass, then 0
antenna round 1                                            43 nets, 66 diodes, rerouted to 0 violations
antenna round 2                                            7 nets; cut off
=========================================================  ===========================================

Diagnosis
---------

Unlike the ECO trial on a database read into a new session, the router kept its own copy of the routes and rerouted only the changed nets, and it converged. The slow setup miss before repair (-0.031 ns) was within the repair's reach by sizing alone. Hold was left alone: the fast corner's -4.324 ns is the mixed-corner view of the forwarded ``depth_clk`` (with both corners in one session the divided clock takes the slow corner's latency at the fast corner too), and the slow corner's -0.164 ns is on the same depth outputs, whose nets the hook holds. The largest legalization move (114.8 um) was not traced to its cell.

Not checked: the timing after the incremental route on extracted parasitics; flat timing; DRC of the result; whether the seven nets of the second antenna round cleared.

Decision
--------

The hook joins the route stage (``d3e1c05``, ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``), and the next whole run from a clean checkout is its test.
