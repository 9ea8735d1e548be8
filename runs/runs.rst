Runs
====

Figures are at the slow corner unless stated. Setup and hold figures before the clock tree use ideal clocks.

=====================  ========  ====================  ==========  =========  ==========  =========  ======  ==========  =============================================
run                    commit    stage reached         WNS (ns)    TNS (ns)   hold (ns)   overflow   DRC     area (mm2)  record
=====================  ========  ====================  ==========  =========  ==========  =========  ======  ==========  =============================================
bench, first           693a400   RTL bench             -           -          -           -          -       -           bench_first.rst
mutants, first         e5acdec   RTL mutants           -           -          -           -          -       -           mutants_first.rst
synthesis, first       0d85375   synthesis             -           -          -           -          -       -           synth_first.rst
pad ring DRC, first    949ac0a   floorplan             -           -          -           -          82 / 0  6.817 die   padring_drc_first.rst
placement, first       949ac0a   global placement      +0.55       0          -0.63       0          -       3.311 core  place_first.rst
=====================  ========  ====================  ==========  =========  ==========  =========  ======  ==========  =============================================
