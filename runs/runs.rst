.. ----------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Runs
=====================================

1. Runs
=======

Every run that decided something is listed below, in order. Timing is the
slow corner (1.08 V, 125 C) with 250 ps setup uncertainty and 5% OCV. Before
the clock tree, clocks are ideal and parasitics are estimated from
placement. Area is the placed standard-cell area without macros. A dash
marks a figure that the stage does not give.

===== ========== ============== ======== ========== ========= ========== ======= ============ ===================================
Run   Level      Stage reached  WNS (ns) TNS (ns)   Hold (ns) Overflow   DRC     Area (um2)   Record
===== ========== ============== ======== ========== ========= ========== ======= ============ ===================================
1     dtu_slice  placement      -0.099   -2.924     -0.583    --         --      --           dtu_slice_place.rst, TAPS 4
2     dtu_slice  placement      +0.057   0          -0.554    --         --      528,627      dtu_slice_place.rst, TAPS 4
3     dtu_top    placement      -0.106   -0.106     -0.496    --         --      321,671      dtu_top_place.rst, stand-in slice
4     dtu_slice  placement      +0.105   0          -0.589    --         --      500,642      dtu_slice_taps3.rst, TAPS 3
5     dtu_slice  placement      -0.157   -0.175     --        --         --      530,541      dtu_slice_taps3.rst, ABC speed script
6     dtu_top    placement      -0.555   -1.026     -0.335    --         --      328,871      dtu_top_route.rst, rebuffer chains
7     dtu_top    global route   -0.249   -0.545     +0.045    9,718      --      365,486      dtu_top_route.rst, banks at mid height, stopped
8     dtu_top    placement      -3.338   -63.065    -0.309    --         --      328,581      dtu_top_route.rst, 110-row band
9     dtu_top    detailed route -0.330   -3.715     +0.050    0          1,409   367,697      dtu_top_route.rst, banks at the north end, stopped
10    dtu_top    global route   -0.486   -2.894     +0.005    0          --      366,153      dtu_top_route.rst, routed slice views
11    dtu_slice  detailed route +0.392   0          -0.017    0          0       --           dtu_slice_route.rst, R1, sign-off hold fast
12    dtu_slice  detailed route +0.527   0          -0.005    0          0       --           dtu_slice_route.rst, R2, 33,366 cells, 58.3%
13    dtu_slice  placement      +0.068   0          --        --         --      502,542      packed coefficient tables, 32,296 cells, 55.9%
14    dtu_slice  detailed route +0.176   0          -0.054    0          0       --           dtu_slice_signoff.rst, reset and floorplan fixes
15    dtu_slice  sign-off       +0.176   0          +0.023    0          0       537,674      dtu_slice_signoff.rst, hold ECO, SIGNOFF PASS
16    dtu_top    sign-off       +0.384   0          +0.020    0          208     377,705      dtu_top_run16.rst, upright banks, ECO, NW.b1 at banks
17    dtu_top    sign-off       +0.360   0          +0.035    0          0       373,621      dtu_top_run17.rst, rows 2.88 um from macros, flat hold -0.003 ns
18    dtu_top    sign-off       +0.371   0          +0.069    0          0       374,742      dtu_top_run17.rst, ECO hold margin 0.08 ns, flat timing passes
19    both       make signoff   +0.176   0          +0.023    0          0       537,674      dtu_signoff_run19.rst, slice, clean checkout, SIGNOFF PASS
19    both       make signoff   +0.371   0          +0.069    0          0       374,742      dtu_signoff_run19.rst, top, clean checkout, SIGNOFF PASS
20    dtu_slice  global route   -0.589   --         --        --         --      --           dtu_slice_booth.rst, Booth multipliers, stopped
21    dtu_slice  global route   -0.316   -4.638     +0.086    0          --      525,505      dtu_slice_booth.rst, FFT constant as shifts, stopped
22    both       make signoff   +0.176   0          +0.023    0          0       537,674      dtu_signoff_run22.rst, slice, bench run long_run, SIGNOFF PASS
22    both       make signoff   +0.371   0          +0.069    0          0       374,742      dtu_signoff_run22.rst, top, bench run long_run, SIGNOFF PASS
23    dtu_top    ECO            +0.356   0          -0.005    0          0       --           dtu_top_clock.rst, slice branch and trimmed tree, SPEF nodes dropped
24    dtu_top    sign-off       --       --         --        0          0       --           dtu_top_clock.rst, nets renamed, timing passes, top spread 0.566 ns
25    both       make signoff   +0.176   0          +0.023    0          0       537,674      dtu_release_run25.rst, slice, clean checkout, SIGNOFF PASS
25    both       make signoff   +0.294   0          +0.019    0          0       363,770      dtu_release_run25.rst, top, SIGNOFF PASS, clock-slow fails
26    dtu_top    sign-off       +0.135   0          -0.070    0          0       366,230      dtu_top_clock.rst, trim again in the ECO, hold and clock slew fail
27    dtu_slice  make ci        --       --         --        --         --      --           CI on 005d60f with empty HOME, both levels' mutants and coverage, 11 min 8 s
28    dtu_top    sign-off       +0.243   0          +0.064    0          0       360,761      dtu_top_clock.rst, leaf trims dropped, ECO balance on extraction, spread 0.296 ns
29    both       make signoff   +0.176   0          +0.023    0          0       537,674      dtu_release_run29.rst, slice, clean checkout, SIGNOFF PASS
29    both       make signoff   +0.243   0          +0.064    0          0       360,761      dtu_release_run29.rst, top, SIGNOFF PASS, every project check passes
30    dtu_slice  make ci        --       --         --        --         --      --           CI on 0446e67 with empty HOME, both levels' mutants and coverage, 10 min 57 s
31    dtu_slice  sign-off drc   --       --         --        --         0       --           extra DRC rules on run 29's slice GDS, no marker, 55 min at three jobs
32    dtu_slice  ECO, sign-off  +0.270   0          +0.011    0          0       537,612      dtu_slice_clock.rst, balance on run 29's routed slice, skew 0.328 ns
33    dtu_slice  clock tree     --       --         --        --         --      --           dtu_release_run36.rst, make signoff on 1a5211d, spare flops gave -inf
34    dtu_slice  final          +0.218   0          -0.005    0          0       543,193      dtu_release_run36.rst, make signoff on 6e25dca, chains repaired on estimates
35    dtu_slice  sign-off       +0.219   0          +0.062    0          0       543,373      dtu_release_run36.rst, antenna on 10 nets, bench list without tie models
36    dtu_slice  sign-off       +0.219   0          +0.062    0          0       543,444      dtu_release_run36.rst, SIGNOFF PASS, --release PASS, extra DRC rules pass
36    dtu_top    sign-off       -0.182   -0.314     +0.073    0          0       372,957      dtu_release_run36.rst, slack fails on the evaluator, clock budgets pass
36    dtu_top    metal trial    -0.182   -0.314     --        0          0       --           dtu_top_metal_trial.rst, frozen and equiv pass, 7 nets rerouted, 482 s
37    dtu_top    fix stage      +0.000   0          +0.077    --         --      --           dtu_top_fix_run37.rst, capture clocks delayed on run 36's ECO, spread 0.438 ns
37    dtu_top    fix stage      +0.403   0          +0.076    --         --      --           dtu_top_fix_run37.rst, 23 repeaters removed on run 36's ECO layout
38    dtu_slice  sign-off       +0.219   0          +0.062    0          0       543,444      dtu_release_run38.rst, release 1.2, SIGNOFF PASS, --release PASS
38    dtu_top    sign-off       +0.348   0          +0.073    0          0       372,611      dtu_release_run38.rst, release 1.2, SIGNOFF PASS, --release PASS
38    dtu_top    metal trial    +0.348   0          +0.073    0          0       372,611      dtu_top_metal_trial.rst, SIGNOFF PASS with --record, 7 nets rerouted, 349 s
39    dtu_slice  clock tree     +0.064   0          -0.020    --         --      --           dtu_power_fixes.rst, gated RTL, no insertion delay, own balance, 15.89 mW
39    dtu_slice  global route   -0.005   -0.005     +0.081    0          --      --           dtu_power_fixes.rst, gated RTL, same result in run 40's first pass
39    dtu_top    ECO            -0.171   -0.313     +0.063    0          --      --           dtu_power_fixes.rst, gated top on run 38's slice views, 26 repeaters removed
40    dtu_slice  sign-off       +0.317   0          +0.053    0          0       545,138      dtu_release_run40.rst, release 1.3, SIGNOFF PASS on the second run, 15.36 mW
40    dtu_top    sign-off       +0.458   0          +0.079    0          0       369,410      dtu_release_run40.rst, release 1.3, 29 checks pass, levels failed on the slice's first verdict, --release PASS, 67.29 mW block
40    dtu_top    metal trial    +0.458   0          +0.079    0          0       369,410      dtu_top_metal_trial.rst, SIGNOFF PASS with --record, 7 nets rerouted, 433 s
41    dtu_slice  sign-off       +0.317   0          +0.053    0          0       545,138      dtu_release_run41.rst, release 1.4, SIGNOFF PASS, --release PASS, slice of release 1.3
41    dtu_top    sign-off       +0.227   0          +0.083    0          0       371,241      dtu_release_run41.rst, release 1.4, SIGNOFF PASS, --release PASS, 64.01 mW block over a longer workload run
42    dtu_top    global route   -4.239   -1071.328  +0.051    --         --      --           dtu_top_run42.rst, pass A, status crossing copy unbounded, stopped in routing
42    dtu_top    ECO            -0.727   -2.331     -0.086    0          --      --           dtu_top_run42.rst, pass B, ripple interval counter, stopped
42    dtu_top    final          +0.345   0          +0.057    0          0       372,694      dtu_top_run42.rst, pass C, commit fcbbacb, flow figures
43    dtu_slice  sign-off       +0.317   0          +0.053    0          0       545,138      dtu_release_run44.rst, SIGNOFF PASS
43    dtu_top    sign-off       +0.266   0          +0.076    0          0       372,373      dtu_release_run44.rst, 29 checks pass, levels failed before the slice's verdict
44    dtu_slice  sign-off       +0.317   0          +0.053    0          0       545,138      dtu_release_run44.rst, release 1.5, SIGNOFF PASS, --release PASS
44    dtu_top    sign-off       +0.292   0          +0.076    0          0       372,660      dtu_release_run44.rst, release 1.5, SIGNOFF PASS, --release PASS, 64.10 mW block
===== ========== ============== ======== ========== ========= ========== ======= ============ ===================================

Runs 11, 12, 15 to 19, 22, 25, 28 and 29 report sign-off's hold at the
fast corner, run 26 sign-off's worst hold (typical corner), runs 14 and
23 the flow's extracted figure, the others the flow's own estimate. Run
24 ran the sign-off's timing groups in the working build, which passed,
and its figures were not kept. Run 26 ran only the timing, clock and
layout groups. Run 27 is ``.ci/run`` in a fresh clone of commit
``005d60f``, whose code is that of the landed commit: lock, design,
bench, mutants and coverage of both levels side by side (453 s and 664
s) beside the flow lane (410 s), all passing. Run 28 rebuilt the top in
the working build from run 25's placement and ran only the sign-off's
timing, clock and electrical groups. Run 29 is ``make signoff`` on
commit ``0446e67`` from a clean checkout (1 h 50 min), release 1.1. Run
30 is ``.ci/run`` in the same way on commit ``0446e67`` (421 s, 652 s
and 433 s for the three lanes). Run 13 is the placement that CI makes
after the filter coefficients and sine table were changed to packed
vectors (the same values, so that Icarus reads them); runs 4 to 12 were
built from the RTL before that change.

Run 31 ran only the sign-off's drc with the kit's extra rules on release
1.1's slice GDS, and the same on its top GDS, where the slices were
checked inside the top (its configuration did not point at a passed
slice run) and four of the six decks passed while the others had not
finished after five hours. The normal sign-off of run 29 had already run
the six decks at both levels, with the slices as black boxes at the top,
and found no marker. Run 32 is the slice's ECO with the clock balance on
run 29's routed slice, with the sign-off's timing groups only. Runs 33
and 34 are ``make signoff`` in fresh clones that stopped at the slice.
Run 35 continued run 34's checkout with ``SIGNOFF_KEEP=1``, and run 36
continued it again on later commits, so neither is a clean build
(``runs/dtu_release_run36.rst``). Run 36's top figures are sign-off's. Run
37 ran the top's ECO and fix stages on copies of run 36's databases, and
its figures are the flow's on a fresh extraction. Run 38 is ``make
signoff`` on commit ``0a68155`` from a clean checkout (2 h 17 min),
release 1.2, after a first pass on ``f6eac47`` that stopped at the top's
clock tree. Run 39 is the set of trials of release 1.3's power changes at the
slice's tree stage and a check of the gated top through its fix stage on
run 38's slice views (``runs/dtu_power_fixes.rst``). Run 40 is ``make
signoff`` of release 1.3 from a clean checkout, after two passes that
stopped at the slice (``runs/dtu_release_run40.rst``). Run 41 is ``make
signoff`` of release 1.4 on commit ``978d193`` from a clean checkout (1 h
30 min), after a pass on ``af2b6ca`` that was stopped in the slice's ECO
stage when the four-state run failed in the working build
(``runs/dtu_release_run41.rst``). Its top global route repaired to +0.044
ns at the slow corner, as a build of the same commit in the working
folder did. Run 42 is three builds of the top in the working folder for
release 1.5's single control crossing, two of them stopped
(``runs/dtu_top_run42.rst``). Run 43 is ``make signoff`` on commit
``3b0bb3f`` from a clean checkout, whose top sign-off started before the
slice's verdict, and run 44 is ``make signoff`` of release 1.5 on commit
``b4b1bd3`` from a clean checkout (1 h 32 min,
``runs/dtu_release_run44.rst``).
