Runs
====

Figures are at the slow corner unless stated. Setup and hold figures before the clock tree use ideal clocks.

=================================  =========  ==================  ========  ========  ===================  ========  ===============  ==============  ==========================
run                                commit     stage reached       WNS (ns)  TNS (ns)  hold (ns)            overflow  DRC              area            record
=================================  =========  ==================  ========  ========  ===================  ========  ===============  ==============  ==========================
bench, first                       693a400    RTL bench           -         -         -                    -         -                -               bench_first.rst
mutants, first                     e5acdec    RTL mutants         -         -         -                    -         -                -               mutants_first.rst
synthesis, first                   0d85375    synthesis           -         -         -                    -         -                -               synth_first.rst
pad ring DRC, first                949ac0a    floorplan           -         -         -                    -         82, then 0       die 6.817 mm2   padring_drc_first.rst
placement, first                   949ac0a    global placement    +0.55     0         -0.63                0         -                core 3.311 mm2  place_first.rst
clock tree, first                  949ac0a *  clock tree          +0.34     -         +0.03, fast -0.04    -         -                57% of core     cts_first.rst
global route, first                949ac0a *  global route        -8.44     -1798.5   -5.81                0         -                -               grt_first.rst
global route, lighter adjustments  949ac0a *  global route        +0.006    -         -                    0         -                -               grt_first.rst
floorplan L1 trial                 949ac0a *  global route        -0.80     -2.3      -0.61                0         -                -               floorplan_l1_trial.rst
global route with repair, run 4d   949ac0a *  global route        -1.387    -43.2     -3.80 (mixed)        0         -                -               route_first.rst
route, unrepaired, run 5x          949ac0a *  GDS, timing read    -15.821   -         -1.40, fast -1.20    0         3 NW.b1          -               route_first.rst
route of run 4d, run 5d            949ac0a *  detailed route      -         -         -                    0         0 routed         -               route_first.rst
placement, second                  eb88563    global placement    +0.40     0         -0.64                0         -                54%             place_second.rst
clock tree, second                 4641e7f    clock tree          +0.06     0         +0.04, fast +0.01    -         -                57%             cts_second.rst
global route, second               80e6953    global route        +0.08     0         +0.03, fast +0.03    0         -                57.4%           grt_second.rst
route, second                      80e6953    GDS, sign-off read  -1.764    -40.45    -0.150               0         0 routed         57%             route_second.rst
ECO round 1 (discarded)            4f0d0ad    ECO                 -1.96     -146.4    -1.08                0         18 antenna       57%             route_second.rst
ECO round 2, sign-off first        6598087    sign-off            -1.764    -40.45    -0.150               0         1 (M2Fil.h)      57%             signoff_first.rst
parasitics correlation             6598087    analysis            -         -         -                    -         -                -               parasitics_correlation.rst
fill, second pass revised          6598087 *  GDS, density deck   -         -         -                    -         0 density        -               fill_density.rst
placement, third                   d205be1    global placement    +0.43     0         -0.64                0         -                54.2%           cts_third.rst
clock tree, third                  4e65c35    clock tree          +0.273    0         +0.162, fast +0.129  -         -                56.6%           cts_third.rst
global route, third                4e65c35    global route        +0.035    0         +0.186, fast +0.141  0         -                -               cts_third.rst
route, third                       4e65c35    detailed route      -         -         -                    0         0 routed         -               long_nets.rst
ECO repair trial (stopped)         71a30df *  ECO                 -1.764    -47.6     -0.150               -         480,821 router   -               eco_repair_trial.rst
placement, top-row blockage        71d1232 *  global placement    +0.467    0         -0.627               0         -                54.2%           long_nets.rst
sign-off, second                   d7616cb    sign-off            +0.019    0         -0.023 shift fast    0         see record       56.6%           signoff_second.rst
memory input buffers (stopped)     cf17019    global route        +0.473    0         +0.173               -         -                -               trial_memory_inputs.rst
sign-off, third (clean checkout)   a7bb8fc    sign-off            -0.059    -0.059    -0.139 depth, slow   0         0, 1 antenna     58.1%           signoff_third.rst
forwarded clock driver             4affa2d    global route        +0.116    0         +0.153               0         -                -               signoff_third.rst
flat timing, fourth route          a7bb8fc    sign-off            -0.059    -0.059    -0.139 depth, slow   -         -                -               flat_timing_fourth.rst
route repair hook trial (cut off)  a7bb8fc *  detailed route      +0.078    -         -0.164 depth, slow   0         0 routed         -               route_repair_trial.rst
sign-off, fourth (cut off)         63ae981    ECO, sign-off cut   +0.510    0         +0.206, fast +0.134  0         0, 1 antenna     -               signoff_fourth_cut.rst
sign-off, fifth (clean checkout)   e079f53    sign-off            +0.113    0         +0.121, fast +0.093  0         0, 1 antenna     58.2%           signoff_fifth.rst
sign-off, sixth (stopped)          6b7c04d    detailed route      -         -         -                    0         1 antenna        -               signoff_sixth_stopped.rst
sign-off, seventh (clean, PASS)    20e5476    sign-off            +0.113    0         +0.121, fast +0.093  0         0, 0 antenna     58.2%           signoff_seventh.rst
release run, --release             bac10bc    sign-off (release)  +0.113    0         +0.121, fast +0.093  0         0, 0 antenna     58.2%           signoff_seventh.rst
route repair move trace            20e5476 *  analysis            -         -         -                    -         -                -               route_repair_move.rst
pad straps on the seventh layout   20e5476 *  IR, pad ring DRC    -         -         -                    -         0 ring, wide     -               supply_pads.rst
sign-off, eighth (DRC fails)       7002323    sign-off            +0.113    0         +0.121, fast +0.093  0         10 Slt.c         58.2%           signoff_eighth.rst
sign-off, ninth (PASS, lost)       74d9db2    sign-off            +0.113    0         +0.121, fast +0.093  0         0, 0 antenna     58.2%           signoff_ninth.rst
sign-off, tenth (clean, PASS)      74d9db2    sign-off            +0.113    0         +0.121, fast +0.093  0         0, 0 antenna     58.2%           signoff_tenth.rst
release run 1.0.1, --release       74d9db2    sign-off (release)  +0.113    0         +0.121, fast +0.093  0         0, 0 antenna     58.2%           signoff_tenth.rst
clock report of release 1.0.1      74d9db2    analysis            -         -         -                    -         -                -               clock_measured.rst
sized tree trials A to G           6c238cf *  global route        +0.375    0         -4.2 (mixed)         0         -                693,485 um2     clock_sized_trials.rst
sign-off, eleventh (sized, FAIL)   86dfa3a    sign-off            +0.409    0         +0.180, fast +0.064  0         0, 0 antenna     693,620 um2     signoff_eleventh.rst
sized trial H, routed              6fb99ef *  detailed route      +0.065    0         -4.0 (mixed)         0         -                -               clock_sized_trials.rst
sized trial I, trim on the routes  6fb99ef *  detailed route      -0.085    -0.085    +0.148               -         EST-0104, stop   -               clock_sized_trials.rst
sign-off, twelfth (stopped)        855799d    clock tree          -         -         -                    -         -                -               signoff_twelfth_stopped.rst
sized trial J, global route        1ef6820    global route        +0.505    0         -4.2 (mixed)         0         -                -               clock_sized_trials.rst
sign-off, thirteenth (PASS)        1ef6820    sign-off            +0.206    0         +0.135, fast +0.051  0         0, 0 antenna     695,521 um2     signoff_thirteenth.rst
release run 1.1, --release         1ef6820    sign-off (release)  +0.206    0         +0.135, fast +0.051  0         0, 0 antenna     695,521 um2     signoff_thirteenth.rst
depth_clk tap ECO, buf_4           f27be7c    ECO (depth)         +0.206    0         +0.134, fast +0.051  -         0, 0 antenna     -               eco_depth_clk.rst
sign-off, fourteenth (stopped)     676b780    route repair ECO    -         -         -                    -         -                -               eco_depth_clk.rst
depth_clk tap ECO, buf_8           1907fc2    ECO (depth)         +0.206    0         +0.134, fast +0.051  -         0, 0 antenna     695,556 um2     eco_depth_clk.rst
sign-off, fifteenth (PASS)         1907fc2    sign-off, both      +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,556 um2     signoff_fifteenth.rst
release run 1.1.1, --release       1907fc2    sign-off (release)  +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,556 um2     signoff_fifteenth.rst
function revision ECO, first       5e47b8a *  ECO (rev1)          +0.206    0         +0.134, fast +0.051  -         0, 2 antenna     -               eco_rev1.rst
function revision ECO, held nets   5e47b8a *  sign-off            +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,601 um2     eco_rev1.rst
sign-off, sixteenth (make fails)   5e47b8a    sign-off, three     +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,601 um2     signoff_sixteenth.rst
release run 1.2, --release         5e47b8a    sign-off (release)  +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,601 um2     signoff_sixteenth.rst
sign-off, seventeenth (PASS)       8ce7154    sign-off, three     +0.206    0         +0.134, fast +0.051  0         0, 0 antenna     695,601 um2     signoff_seventeenth.rst
133 trial A, placement             8ce7154    global placement    +0.014    0         -0.61                0         -                54.6%           grade133_trials.rst
133 trial A, clock tree            8ce7154    clock tree          +0.487    0         -0.035, fast +0.083  -         -                -               grade133_trials.rst
133 trial A, global route          8ce7154    global route        -0.566    -11.17    -7.03 (mixed)        0         -                -               grade133_trials.rst
133 trial A, routed (partial)      8ce7154 *  sign-off, partial   +0.215    0         -2.202 depth, slow   0         0 routed         -               grade133_trials.rst
133 trial B, global route          efecaad *  global route        +0.503    0         +0.082               0         -                -               grade133_trials.rst
133 trial C, routed (partial)      e17ff1a *  sign-off, partial   +0.170    0         +0.010, fast +0.031  0         0 routed         706,794 um2     grade133_trials.rst
revision 2, held events (stopped)  e577407    global route        +0.507    -         -                    0         -                -               signoff_eighteenth.rst
sign-off, eighteenth (die 1,808)   30b3c28    sign-off            +0.336    0         +0.190, fast +0.052  0         0, 0 antenna     696,635 um2     signoff_eighteenth.rst
revision 2, die held at 1,812      30b3c28 *  global placement    +0.40     0         -0.64                -         -                53.0%           signoff_eighteenth.rst
revision 2, die held, tree fix     30b3c28 *  global route        +0.499    -         -                    0         -                -               signoff_eighteenth.rst
sign-off, nineteenth, first build  9d88476    sign-off            +0.307    0         +0.114, fast +0.053  0         0, 1 antenna     696,276 um2     signoff_nineteenth.rst
sign-off, nineteenth (PASS)        aaa24bd    sign-off            +0.305    0         +0.114, fast +0.053  0         0, 0 antenna     696,314 um2     signoff_nineteenth.rst
release run 1.3, --release         aaa24bd    sign-off (release)  +0.305    0         +0.114, fast +0.053  0         0, 0 antenna     696,314 um2     signoff_nineteenth.rst
sign-off, twentieth, first build   f187558    tap stage, stopped  +0.359    -         -                    0         -                -               signoff_twentieth.rst
sign-off, twentieth, second build  8d89388    route repair, stop  -         -         -                    -         -                -               signoff_twentieth.rst
sign-off, twentieth (PASS)         d6b1eb6    sign-off            +0.412    0         +0.091, fast +0.048  0         0, 0 antenna     722,759 um2     signoff_twentieth.rst
release run 1.3.1, --release       d6b1eb6    sign-off (release)  +0.412    0         +0.091, fast +0.048  0         0, 0 antenna     722,759 um2     signoff_twentieth.rst
=================================  =========  ==================  ========  ========  ===================  ========  ===============  ==============  ==========================

``*`` on the database of that commit, with clock-tree, routing or floorplan scripts in development and not committed. The clock-tree figures are from one corner at a time with estimated parasitics. The first global-route figures are the flow's own report with both corners loaded, after repair where the record says so, and "(mixed)" marks a hold figure that the flow's mixed-corner view gives and one corner at a time does not. The second global route's figures are from one corner at a time. The L1 trial's figures are from a scratch global route without pin access. From the second route on, TNS is sign-off's sum over the failing endpoints, and ECO round 1's figures are from one corner with the flow's extracted parasitics. Run 5x's timing is sign-off's timing group alone on its GDS. The third placement, tree and global route use the fitted wire parasitics, their figures are one corner at a time, and their placement figures use ideal clocks. The ECO repair trial ran on the route of the first sign-off run in a scratch folder. The placement with the top-row blockage was made in a scratch folder to check the floorplan rule, and was not routed. The memory input buffer trial ran in a scratch folder and stopped at global route; its figures are after the tree, one corner at a time. The forwarded clock driver's figures are from a scratch placement, tree and global route from the third sign-off run's floorplan, one corner at a time. The route repair hook trial ran in a scratch folder from the third sign-off run's global route; its setup figure is after the repair, before the incremental route, and its hold figure before it, both on extracted parasitics with both corners loaded. The fourth sign-off run's timing figures are its global route, one corner at a time. The route repair move trace replayed the repair of the seventh run in a scratch session. The pad straps were first drawn on the seventh run's floorplan and final database in a scratch folder, for the pad ring DRC and sign-off's IR check alone; the wide straps of that trial passed the pad ring DRC without its extra rules, and failed the slit rules in the eighth run. The ninth run's figures were copied from its log before its machine was replaced, and its layout was lost. The clock report of release 1.0.1 read the tenth run's final database and SPEF. The sized tree trials ran in scratch folders from the tenth run's placement; their row gives trial G, with cell area in um2. The eleventh run used ``CLOCK_PLAN=sized``. Trial H was routed and finished in a scratch folder, and its figures are from the flow's final SPEF with both corners loaded. Trial I's figures are its route repair's before the trim, on the repair's own extraction. Trial J's are the flow's report of its global route. The twelfth run was stopped after its clock tree. The depth_clk tap ECO's two builds ran on a copy of the thirteenth run's build, whose design files equal release 1.1's; their figures are flat timing of the ECO's layout. The fourteenth run, of the first build's commit, was stopped before its ECO stage. The fifteenth run's row gives the ECO's layout; release 1.1's layout, built in the same run, has the thirteenth run's figures. The function revision ECO's builds ran on a copy of the fifteenth run's build; the first routed with the stock incremental router and was finished but not signed off in full, and the second is the kept one, whose layout the sixteenth run built byte-identical. The sixteenth and seventeenth runs' rows give release 1.2's layout. The speed grade's trials give placement figures with ideal clocks and the depth bus left out, tree and trial B's global-route figures one corner at a time on placement estimates, trial A's global-route row from the flow's report with both corners loaded, trial A's routed row from a partial sign-off run on the flow's variant base, which was routed with the global-route gate lowered to -0.6 ns, and trial C's from a partial sign-off run on its variant eco in a scratch folder. The first build of function revision 2 ran in the working folder from commit ``e577407``, whose crossing held events, and was stopped during detailed routing; its global-route figure is the flow's report. The eighteenth run's row gives its released variant, with the hold figures of sign-off at slow and fast, and its die 3,762 x 1,808 um failed the pad order check. The placement with the die held at 1,812 um ran in the working folder with the floorplan change of the commit after ``30b3c28``, with ideal clocks, and its global route with the clock tree stage's change of the commit after that; the global-route figure is the flow's report. The nineteenth run's first build is a clean ``make signoff`` of ``9d88476``, whose sign-off failed on the antenna and one slew; its second row is the tap stage of ``aaa24bd`` run again in the same clone on the same route repair, with hold figures of sign-off at slow and fast. The twentieth run's first build is a clean ``make signoff`` of ``f187558``, stopped in the tap stage, whose figure is the flow's report of its global route; its second build, at ``8d89388`` in the same clone, stopped at the route repair's first command; its third row is the route repair and the tap stage of ``d6b1eb6`` run again in that clone, with hold figures of sign-off at slow and fast.
