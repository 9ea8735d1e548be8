Runs
====

Figures are at the slow corner unless stated. Setup and hold figures before the clock tree use ideal clocks.

=================================  =========  ================  ========  ========  =================  ========  ==========  ==============  ======================
run                                commit     stage reached     WNS (ns)  TNS (ns)  hold (ns)          overflow  DRC         area            record
=================================  =========  ================  ========  ========  =================  ========  ==========  ==============  ======================
bench, first                       693a400    RTL bench         -         -         -                  -         -           -               bench_first.rst
mutants, first                     e5acdec    RTL mutants       -         -         -                  -         -           -               mutants_first.rst
synthesis, first                   0d85375    synthesis         -         -         -                  -         -           -               synth_first.rst
pad ring DRC, first                949ac0a    floorplan         -         -         -                  -         82, then 0  die 6.817 mm2   padring_drc_first.rst
placement, first                   949ac0a    global placement  +0.55     0         -0.63              0         -           core 3.311 mm2  place_first.rst
clock tree, first                  949ac0a *  clock tree        +0.34     -         +0.03, fast -0.04  -         -           57% of core     cts_first.rst
global route, first                949ac0a *  global route      -8.44     -1798.5   -5.81              0         -           -               grt_first.rst
global route, lighter adjustments  949ac0a *  global route      +0.006    -         -                  0         -           -               grt_first.rst
floorplan L1 trial                 949ac0a *  global route      -0.80     -2.3      -0.61              0         -           -               floorplan_l1_trial.rst
=================================  =========  ================  ========  ========  =================  ========  ==========  ==============  ======================

``*`` on the database of that commit, with clock-tree, routing or floorplan scripts in development and not committed. The clock-tree figures are from one corner at a time with estimated parasitics; the global-route figures are the flow's own report with both corners loaded, after repair where the record says so. The L1 trial's figures are from a scratch global route without pin access.
