Trial: keeping array logic out of the band behind L1
====================================================

The first global routes (``grt_first.rst``) showed array nets detouring round the L1 line-buffer row. Global placement minimises wire length only, so it put about 4,070 cells of array-band logic (61,000 um2) in the 96 um band behind L1, about 100 um from the array as the crow flies. L1 blocks every vertical routing layer, so 321 nets had to share its one 40 um channel (about 110 vertical tracks) or go round the core. ``bound_low_b[48]`` grew from 483 um to 3.67 mm.

The trial put a hard placement blockage over the whole band behind L1, with one 24 um slot in its top row under each depth pad, fixed the 11 depth output registers (data, valid, frame start and the ``depth_clk`` divider) in those slots, and added a rule to ``check_floorplan.py`` that fails on any other cell behind a memory. An open window above the channel alone was tried first: only 6 of the 10 depth output registers went into it and L1's read registers filled the rest.

Placement and a global route without pin access (Metal2 0.5, Metal3 0.3, Metal4 and 5 0.15), slow corner, ideal clocks:

================================  ==================  ==================
figure                            first placement     trial
================================  ==================  ==================
cells behind L1                   4,072               14
nets across L1                    321                 34
signal nets over 1.5 mm           205                 64
longest signal net                4.15 mm             3.42 mm
global-route wire, all nets       4.163 m             3.738 m
usage, overflow                   15.8%, 0            13.9%, 0
setup WNS, TNS                    -7.19, -1460.3 ns   -0.80, -2.3 ns
failing setup endpoints           341                 5
hold WNS                          -0.60 ns            -0.61 ns
================================  ==================  ==================

The five failures left are depth outputs, which had +0.54 to +0.75 ns before (``depth_valid`` -0.80 ns, ``depth_frame_start`` -0.54 ns, ``depth_data[0]`` -0.48 ns). Each output register's Q also feeds the scan input of a register that the stitcher chose south of L1, so that branch now runs 0.27 to 1.09 mm through the channel. The fix belongs to the scan stitching: chain the depth output registers one after another, or buffer the scan branch at Q.

Decision: the blockage is the right cure for the detours, but it is not taken into the flow until the stitching fix goes with it, because alone it moves the placed setup figure from +0.55 ns to -0.80 ns. The clock-tree and routing work continues on the first placement with lighter global-route adjustments (``grt_first.rst``), which route it with no overflow and repair setup at global route. Pin access, the clock tree, routing and the fast corner were not run on the trial.
