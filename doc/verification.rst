.. ----------------------------------------------------------------------
.. verification.rst
.. Four-state and scan shift simulation checks
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Simulation Checks
=====================================

1. Design
=========

Two simulation checks complement the top-level testbench. The four-state
check runs the RTL of ``dtu_top`` under Icarus, where every register and
every unwritten SRAM row starts unknown, and confirms that no unknown value
reaches a control output after reset. The scan shift check runs the placed
netlists of ``dtu_slice`` and ``dtu_top`` with cell models taken from the
kit's Liberty functions and shifts a pattern through every scan chain. Both
are run from the project root, write their scratch files under
``build/checks/``, and exit with a non-zero code on any failure.

The top-level testbench is also run from random start states. Every
register, SRAM row and bench variable then starts at a value drawn by
Verilator (``--x-initial unique``, ``+verilator+rand+reset+2`` with seeds
1 to 5, and all ones), and the resets fall 100.5 ns after the start, so
that each asynchronous clear sees an edge. The twelve runs of the
sign-off's list and the runs ``short_reset`` and ``scan_reset`` pass from
zeros and from these six start states (98 runs). These runs were made
while the list held ``boundaries``, and they have not been repeated
since ``boundaries_rates`` took its place. Sign-off's gate-level runs do
the same on the netlists.

2. Four-State Reset Simulation
==============================

2.1 Build
---------

The check is run with::

    python3 scripts/four_state_sim.py

The script copies the files of the ``dtu_top`` file list to
``build/checks/four_state/rtl/`` and compiles them with Icarus 13
(``-g2012 -DFUNCTIONAL``), together with the kit's behavioural model of
RM_IHPSG13_1P_512x64_c2_bm_bist, the clock gate model of the testbench and
``tests/four_state/four_state_tb.sv``. The SRAM model returns an unknown
word for a row that was never written.

Icarus parses no concurrent assertions. Each ``assert property`` of the RTL
(eight at present) is therefore rewritten in the copy as a clocked check
with the same antecedent and consequent, counted by the testbench and
active from the end of the first reset. Two further constructs are
rejected by Icarus 13 and are rewritten in the copy only, as listed below.

======================= ===================================== ============================================
File                    RTL                                   Copy
======================= ===================================== ============================================
farrow_interpolator.sv  ``assign stage_index[0] = ...``       ``always_comb stage_index[0] = ...``
output_merge.sv         ``(write_pointer == i)`` in a port    ``(write_pointer == 4'(i))``
======================= ===================================== ============================================

The coefficient and sine tables are generated as packed vectors (entry
*j* at bits [16j+15:16j] and [10q+9:10q]) because Icarus rejects unpacked
array parameters. Their values are unchanged, which Yosys ``equiv_induct``
proves for the phase rotator and for the polyphase filter at TAPS 3 to 6.

2.2 Sequence
------------

The run follows the steps below. Every slice receives the same sample, and
both bands of a record carry the same frequencies, so the four slices must
produce the same words.

==== ==================================================================================
Step Action
==== ==================================================================================
1    Both resets low for 260 ns from power-up, then ID read
2    Records 0 and 1 written row by row (rows 0, 1, 2, 8 to 23 only), row 32 read back,
     K = 8, ACTIVE_RECORD = 0, MODEL_ENABLE set
3    Epoch, then a sample every third cycle for 40 frames. Record 0 has c0 = 508
     frames, so D = 508 and every read is of a frame never written since reset
4    ACTIVE_RECORD = 1 (D = 2.25 frames, rate 2^-12 frames per frame), 40 frames
5    ``rst_dsp_n`` alone low for 300 ns while samples continue, epoch 100 cycles
     after the release, 40 frames
6    Samples stop, 300 cycles later the status registers 0x100 to 0x10A and the
     control registers are read
==== ==================================================================================

2.3 Checks
----------

The checks below apply from the end of the first reset to the end of the
run, including the second reset.

==================================================================== ==========================================
Check                                                                Failure text
==================================================================== ==========================================
pkt_valid, pkt_slice and pkt_data known at every clk_dsp edge        ``clk_dsp outputs unknown``
reg_ack and reg_rdata known at every clk_reg edge                    ``clk_reg outputs unknown``
Requantizer input known in every slice while its valid is high       ``unknown rotated sample``
Words leave in slice order 0 to 3                                    ``word of slice N where slice M was due``
The four words of a frame are equal                                  ``slice N word ... differs``
While record 0 is in force every word is 0xAAAAAAAA (code 2)         ``... is not all zero samples``
ID, MODEL_RUNNING, FRAME_COUNT against the words seen since reset,
DROP_COUNT and STROBE_ERROR_COUNT zero                               ``ID reads``, ``FRAME_COUNT ...``
At least 20 frames with D = 508 and 20 frames with live samples      ``only N frames ...``
Converted RTL assertions                                             ``assertion ...``
==================================================================== ==========================================

The requantizer's ``if`` chain maps an unknown sample to code 0, so an
unknown value inside a slice never appears as X on ``pkt_data``. The probe
at the requantizer input and the zero-sample check catch such a fault, as
the negative runs of Section 2.5 show.

2.4 Results
-----------

The results of the run on the RTL of 24 December 2026 are listed below.

=============================================== ====================
Item                                            Value
=============================================== ====================
Frames checked (four words each)                120
Frames with D = 508, all zero samples           33
Frames with live samples                        65
Slice 0 frames since the clk_dsp reset          45 (= FRAME_COUNT)
Unknown output cycles, clk_dsp and clk_reg      0, 0
Unknown rotated samples                         0
Assertion failures                              0
Run time, build and simulation                  7 s
Result                                          ``FOUR-STATE PASS``
=============================================== ====================

2.5 Negative runs
-----------------

Each negative run compiles a modified copy of ``rtl/`` given with
``--rtl-root``. Every one ended with a failure line and exit code 1, as
listed below.

=========================================================== =====================================================
Change in the copy                                          First failure
=========================================================== =====================================================
slice_control.sv phase accumulator reset to ``'x``          ``unknown rotated sample xxx in slice 0``
farrow_interpolator.sv window load ignores ``window_valid`` ``unknown rotated sample``, then 122 non-zero words
                                                            while D = 508
output_merge.sv ``pkt_data`` reset to ``'x``                ``clk_dsp outputs unknown`` at 263 ns
slice_control.sv ``commit_outside_advance`` consequent      ``assertion ... commit_outside_advance``
inverted
=========================================================== =====================================================

3. Scan Shift Simulation
========================

3.1 Build
---------

The check is run with::

    python3 scripts/scan_shift_sim.py [--level slice|top|both]

It reads ``build/dtu_slice/4_place.v`` and ``build/dtu_top/5_place.v``
unless other netlists are given. Every standard cell type found in them is
modelled from ``sg13g2_stdcell_slow_1p08V_125C.lib`` as listed below.

======================== ==================================================================
Cells                    Model
======================== ==================================================================
Combinational cells      Continuous assignment of the pin's ``function``
sg13g2_tiehi, tielo      Constant from the pin's ``function``
sg13g2_sdfrbpq_1, _2     ``ff`` group: ``next_state`` on the rising clock, ``clear`` as an
                         asynchronous reset, Q 0.1 ns after the clock
sg13g2_slgcp_1           ``latch_posedge_precontrol``: GATE or SCE latched while CLK is
                         low, GCLK = CLK and the latch
RM_IHPSG13_1P_512x64...  Kit behavioural model with ``FUNCTIONAL``
dtu_slice                The slice netlist, four times in the top run
======================== ==================================================================

The clock networks are zero-delay, so the 0.1 ns clock-to-Q delay keeps
every flop ahead of the buffer deltas of the unbalanced clock tree.

3.2 Stimulus and checks
-----------------------

The benches ``tests/scan_shift/slice_shift_tb.sv`` and
``top_shift_tb.sv`` hold ``scan_mode`` and ``scan_en`` high and both reset
ports high, and run both clocks in phase at 50 ns. Each chain gets its own
xorshift stream. Every register starts unknown and ``scan_in`` is unknown
until the first falling edge, so a chain of length *L* shows exactly *L*
unknown bits before the pattern. The run lasts *L_max* + 256 cycles. The
checks are listed below.

================================================================= ==================================================
Check                                                             Source
================================================================= ==================================================
scan_out[c] traces back to scan_in[c] through scan flops (SCD),
buffers and inverters, giving the netlist length                  Netlist
Every scan flop of the netlist lies on a chain                    Netlist
Every flop of a chain is clocked from the expected port (slice:
clk_dsp, top: 32 to 36 clk_dsp, 37 and 38 clk_reg)                Netlist
Number of unknown bits before the pattern equals the length       Simulation
All later bits equal scan_in delayed by the length                Simulation
Length at most 512                                                Both
u_slice0 to u_slice3 rst_dsp_n pins stay high throughout          Simulation, top only
================================================================= ==================================================

3.3 Results
-----------

The placed slice netlist of 22:03 and top netlist of 22:15 (24 December
2026) both passed, and so did the final netlists of slice run 15 and top
run 16 (``6_final.v`` and ``9_final.v``, 225 s). The slice has 3881 scan flops and the top 2917 of its own,
all on chains. The chain lengths are listed below, and every chain's
simulated length equals its netlist length.

============================ ================ ========= ========
Chains                       Clock            Length    Result
============================ ================ ========= ========
Slice 0 to 6                 clk_dsp          485       pass
Slice 7                      clk_dsp          486       pass
Top 8s to 8s+6, s = 0 to 3   clk_dsp          485       pass
Top 8s+7, s = 0 to 3         clk_dsp          486       pass
Top 32                       clk_dsp          468       pass
Top 33 to 36                 clk_dsp          469       pass
Top 37                       clk_reg          286       pass
Top 38                       clk_reg          287       pass
============================ ================ ========= ========

The slice run takes about 30 s and the top run under 3 minutes.

3.4 Negative runs
-----------------

Two modified netlists were run to confirm that the check fails, as listed
below. Both ended with ``SCAN FAIL`` and exit code 1.

=============================================================== =================================================================
Change                                                          Failure
=============================================================== =================================================================
Slice: SCD of the 200th flop from scan_out[3] tied to 1'b0      Chain 3 ends at 1'b0 after 200 flops, first known output after
                                                                199 cycles, 3596 of 3881 flops on chains
Top: u_slice2 rst_dsp_n taken from the reset distribution flop  Slice reset pins 1011 during the shift, chains 16 to 23 show
instead of the scan_mode mux                                    known bits after 439 cycles and mismatch
=============================================================== =================================================================

4. Limits
=========

* The four-state run is short (120 frames) and uses one sample stream for
  all slices. The content of live frames is compared between slices only,
  never with the reference model, which is the top-level testbench's task.
* The four-state run starts from unknown registers once, at power-up. The
  second ``rst_dsp_n`` leaves known data in the frame buffer, so a read of
  stale rows after that reset is not visible as an unknown value.
* Icarus sees the RTL with the rewrites of Section 2.1, and the converted
  assertions sample signals at the clock edge of an ``always`` block
  instead of in the preponed region.
* The scan run is zero-delay apart from clock-to-Q. It shows connectivity
  and the reset and clock-gate behaviour in ``scan_mode``, not shift timing
  or hold, which belong to the ``shift`` mode of static timing.
* Capture cycles (``scan_en`` low) and the SRAM bypass are not simulated.

5. Mutants
==========

5.1 Survivors
-------------

The sign-off mutant check draws 30 mutants at each level and 20 more in
control logic. In run 22 (``make signoff`` on commit ``21bfa55``) the
slice's check caught 27 of 30 and 19 of 20, and the top's 26 of 30 and
18 of 20. The six survivors that a run can reach were applied by hand to
copies of the RTL as the check applies them. A stuck bit is written into
the source, and a lost reset moves the register to a process without
reset that keeps its clock and its next-state logic. Slice 5, top 6 and
top 30 were applied in the copies that the proofs of Section 5.4 build,
and slice 8 was not applied. The answers are listed below, numbered as in
run 22.

=========== ================================================ =============================================
Mutant      Change                                           Answer
=========== ================================================ =============================================
Top 23      reset synchronizer's scan_mode stuck at 0        caught by the bench run ``scan_exit``
Top 100     bit 19 of FRAME_COUNT stuck at 0                 caught by the long run ``frame_count``
                                                             (``make long-frame-count``)
Top 18      epoch flag of the broadcast never reset          unreachable under the minimum reset length;
                                                             passes ``min_reset`` (Section 5.2)
Top 109     evaluator issue kind never reset                 as top 18
Slice 25    filter stage valid flags never reset             as top 18; caught below the minimum in test
                                                             mode by ``scan_reset``
Slice 111   rotator lookup_active never reset                as top 18
Top 6       bit 21 of the evaluator's u inverted on the      equivalent, proved by SBY (Section 5.4)
            hold path
Slice 5     third frame timer's done stuck at 0              equivalent, proved by SBY (Section 5.4)
Top 30      filter step counter runs on between frames       equivalent by a written argument, not a
                                                             machine proof (Section 5.5)
Slice 8     interpolator's lower saturation bound -512       equivalent by a written argument, not a
            read as -448                                     machine proof (Section 5.5)
=========== ================================================ =============================================

Each of the six copies passes the ten earlier runs. Top 23 fails only
``scan_exit`` and top 100 only ``frame_count``. The RTL passes every run
named here.

5.2 Test Mode and Minimum Reset Length
--------------------------------------

In ``scan_exit`` the run leaves test mode around seven clk_dsp releases,
with strobes from the release on. Top 23 drops the synchronizer's bypass,
so a release in test mode followed by ``scan_mode`` falling one or two
edges later asserts the slices' reset again, and the samples accepted in
test mode are lost. The copy fails at line 2403, in the segment where
``scan_mode`` falls after edge *r + 1*, with no output word where the
model expects frame words.

Top 18 and 109 and slice 25 and 111 lose a reset that a few clk_dsp edges
under reset clear through their next-state logic. The rule of use of the
block specification (Section 2.2) asks for 200 ns, or 24 clk_dsp edges.
The reset distribution also holds the slices and the top in reset for
four edges after the release whatever the port pulse, so in functional
mode even a reset of one clk_dsp line gives them the edges they need. The
runs and their results with each copy are listed below. Each run was made from zeros and from six random start
states (``--x-initial unique``, ``+verilator+rand+reset+2`` with seeds 1
to 5, and all ones).

=================================== ======== ======== ======== ========= ========
Run                                 RTL      Top 18   Top 109  Slice 25  Slice 111
=================================== ======== ======== ======== ========= ========
``min_reset +reset_ns=200``         pass     pass     pass     pass      pass
``short_reset +reset_ns=5``         pass     pass     pass     pass      pass
``scan_reset``                      pass     pass     pass     fail      pass
=================================== ======== ======== ======== ========= ========

``min_reset`` holds the first reset and every later one for exactly
200 ns: rst_dsp_n alone in traffic, rst_reg_n alone 20 cycles after a
commit, and both together. ``short_reset`` repeats it with resets of one
clk_dsp line (8.3 ns) and a first reset of 5 ns. ``scan_reset`` applies
clk_dsp pulses of five down to one edge in traffic with ``scan_mode``
high, where the slices' reset lasts only as long as the pulse. Slice 25
passes the five- and four-edge pulses and fails at line 5091, in the
three-edge segment, so the run reaches the edge of four clk_dsp edges
that the mutant needs. No run below the minimum was found that exposes
top 18, top 109 or slice 111. A reset with no clk_dsp edge, where their
registers would keep a value through the reset, was not simulated,
because the stimulus lowers a reset for whole clk_dsp lines. These four
mutants stay survivors of the sign-off's check, which knows no rule of
use.

5.3 FRAME_COUNT
---------------

Bit 19 of FRAME_COUNT is reached after 2^19 slice 0 frames, about
9.4 million clk_dsp cycles. The sign-off's bench allows 40 s for all its
runs together, and the twelve runs take about 3 s on the RTL, while the
Verilator bench needs 108 s for this run alone (728 us of simulated time
a second). The run ``frame_count`` is therefore outside the sign-off's
list and has its own target, ``make long-frame-count``, which prints
``LONG FRAME COUNT PASS`` or ``LONG FRAME COUNT FAIL``. Every input frame
carries the same six samples with a constant delay and phase, so after
200 frames the output repeats every four frames. The case holds those
four frames once as a loop of 131,032 copies, and the generator steps the
model through all 9,438,638 lines and fails if any copy differs from the
first. That check was seen to fail: with a loop of one frame the
generator stopped at the second copy, because the filter's branch order
repeats only every four frames. Every output word is compared, and
FRAME_COUNT is read over the register port after the last frame.

================== ============================== ===================== =========
Copy               Result                         FRAME_COUNT           Run time
================== ============================== ===================== =========
RTL                ``LONG FRAME COUNT PASS``      0x00080043 (524,355)  114 s
Top 100            ``LONG FRAME COUNT FAIL``      0x00000043 read       106 s
================== ============================== ===================== =========

5.4 Equivalence Proofs
----------------------

``make formal`` runs ``formal/run_formal.py``, which proves two
survivors equal to the RTL with SBY and the ABC PDR engine (unbounded).
Each proof builds a miter of the RTL module and a copy with the mutant's
change, with the reset applied in the first cycle and every other input
free. Each is run a second time with a change that alters an output, and
must then fail. The script prints ``FORMAL PASS`` only when every proof
passes and every bad change fails. The results of the run listed below
were made with Yosys 0.69 and read_slang.

================== ============================================ ============================================ ========== ==========
Proof              Miter compares                               Bad change                                   Mutant     Bad change
================== ============================================ ============================================ ========== ==========
slice_timer_done   count == 18 and the tag of the third frame   done at count 17                             pass, 1 s  fail, 1 s
                   timer, its only reads in the slice
top_evaluator_u21  issue kind, and u in the issue steps P1 and  bit 21 of u inverted on the load path        pass, 61 s fail, 17 s
                   QU, the only reads of u
================== ============================================ ============================================ ========== ==========

The evaluator's copies differ only in u, and u is read only by the
operand select in the issue steps P1 and QU, so equal issue kinds and
equal u in those steps give equal outputs. This step from the miter to
the outputs is an argument from the RTL. The clock gates are modelled by
the bench's model of ``sg13g2_slgcp_1`` with SBY's multiclock mode.

5.5 Written Arguments
---------------------

Top 30 changes only the next-state logic of the filter's step counter,
which then runs on between frames while ``step_active`` stays low. The
valid flags of the multiply and accumulate pipeline start from
``step_active`` and are unchanged. ``step`` is read by the operand
select and by the index that travels with the pipeline. Each frame's
``frame_accept`` loads it with 0 in both designs, so every valid step
sees the same step and loads the same operands. Operands loaded in the
drain cycles after a frame's last step are stale in the RTL as well and
move down the pipeline with a low valid flag. The FFT reads the
filter's index, values and saturation flag only together with
``branch_valid``. Three SBY attempts did not settle it. PDR on the
filter's outputs, compared while ``branch_valid`` is high, timed out
after 600 s. With equalities on every pipeline stage added, k-induction
with Z3 was not inductive at depth 8, and PDR proved 27 of the 58
properties in 900 s before its time-out. Top 30 therefore rests on this
argument.

Slice 8 reads the lower saturation bound of the interpolator as -448,
so it differs only for a scaled value from -512 to -449. The Horner
steps compute, before their floor divisions, a linear function of the
four 8-bit frame values for each fraction m. Its minimum over the box of
frame values is at a corner, and over the 16 corners and all 4096
fractions it lies from -959.25 to 953.25 (h0, at m = 2048). The three
floor divisions lower h0 by less than 3, so h0 stays above -963 and the
scaled value within -160 to 160. No intermediate value comes near its
register width. The figures come from an exact rational sweep, so this is
an argument and not a machine proof. A bounded SBY check of the module
was tried and did not reach one frame (ABC bmc3 reached step 21 of 64 in
4 minutes).

5.6 Sign-off Check
------------------

The sign-off's bench and mutant groups were run on both levels with the
twelve runs of the sign-off's list (``signoff run signoff/dtu_slice.toml
--only bench,mutants`` and the same for ``dtu_top``, output folders
``build/signoff/h_verif_slice`` and ``h_verif_top``). The draw is that of
run 22. The results are listed below against run 22. Run 25, the
release 1.0 (``make signoff`` on commit ``29245c6``), and run 29, release
1.1 (commit ``0446e67``), gave the same figures and survivors at both
levels. Run 38, release 1.2 (commit ``0a68155``), caught 27 of 30 and
19 of 20 at the slice and 27 of 30 and 18 of 20 at the top, and its
survivors are among those of Section 5.1 (top 23 was caught). Its check proved a few more mutants of its
draw equivalent on its own and left them out of the count (one in the
slice's full draw, three in the top's), and it set aside the top's
mutant 20 by its own rule (an idle RAM pin, an unused read, an order of
words or scan mode) and drew another. Run 40, release 1.3, drew again from the
changed RTL of both levels. The slice caught 27 of 30 and 19 of 20, with
the rate mutants caught by ``boundaries_rates`` and the four survivors of
run 38 left (the third frame timer's ``done``, the interpolator's bound
read as -448, and the ``stage_valid`` and ``lookup_active`` resets). Its
coverage read 98.1% of lines and 92.1% of branches.

========= ================ ================ ================ ================ ==================================
Level     All, run 22      All, now         Control, run 22  Control, now     Survivors now
========= ================ ================ ================ ================ ==================================
Slice     27 of 30         27 of 30 (90.0%) 19 of 20         19 of 20 (95.0%) 5, 8, 25, 111
Top       26 of 30         27 of 30 (90.0%) 18 of 20         18 of 20 (90.0%) 6, 18, 30, 100, 109
========= ================ ================ ================ ================ ==================================

Top 23 is caught by ``scan_exit``. Top 100 survives the sign-off's check
because ``frame_count`` is outside its list, and the others for the
reasons above. Both bench groups passed, with 2.9 s and 2.3 s of RTL
simulation for the twelve runs. The gate-level group (``--only
gatesim``) also passed at both levels with the twelve runs, 24 of 24
items at each level.

Run 44, release 1.5 (``make signoff`` on commit ``b4b1bd3``), drew again
from the top's RTL, in which the row command registers cross with the
control set. The slice, whose RTL is unchanged, gave run 40's figures and
survivors. The top caught 28 of 30 and 19 of 20, with 98.96% of lines and
95.63% of branches covered. Its survivors are the evaluator's u bit 21 on
the hold path (proved equivalent, Section 5.4) and the broadcast's epoch
flag and the evaluator's issue kind without reset (as top 18 and 109
above).

5.7 Rate Registers
------------------

The slice loads the delay rate and the eight phase rates into registers
at a commit and adds them once a frame (block specification, Section
3.5). A wrong low bit of a rate reaches the ten phase bits of the
rotator or the 12-bit fraction only after many frames, so two mutants
of these registers passed the twelve runs of the design's list: bit 10
of subchannel 3's phase rate inverted, and bit 1 of the delay rate stuck
at 0. The case ``rate_carry`` answers both. The design's list already
holds the twelve runs that the sign-off allows, and an extra bench of
``dtu_tb`` counts for coverage and mutants but not at a release.
The list therefore carries the rate checks in the run
``boundaries_rates``, which is the ``boundaries`` case followed by the
rate segment of ``rate_carry`` (Section 5.8).

The case places every phase and the delay one rate step below a carry
at the commit. Every f_k of the record is 2^16, so each phase is tau mod
2^32 and each phase rate is rho. With tau = 2 x 2^32 + 205 x 2^22 - 1
and rho = 2^10, every phase has bits [21:0] set and reads 204, and the
delay has bits [12:0] set, a fraction of 819 and a rate of 2. The first
advance carries into phase bit 22 and delay bit 11, so from the frame
after the commit every phase reads 205 and the fraction 820. The next
carries come 4,095 frames (phases) and 1,023 frames (delay) later,
beyond the run of 250 frames. K is 65535, so the run has one commit.

Slice 0 receives a tone at the centre of subchannel 3 (amplitude 28,
phase 4.397 rad), which holds the interpolated value of that subchannel
at (-108, 35) in every frame. Rotated by phase 205 its I component is 0
(code 2), and by 204 it is -1 (code 1), so a phase that misses the carry
changes slice 0's word in every frame. A value that holds still does
not depend on the fraction. Slices 1 to 3 therefore carry noise with a
standard deviation of 12 under a threshold of 4, where one step of the
fraction moves a few rotated values across a code boundary. The
generator reruns the model with each rate bit changed at the load and
prints how many words change.

The results on the RTL and on two copies of it are listed below. The
copies were made by hand in a scratch tree as in Section 5.1. The first
reads bit 10 of subchannel 3's rate inverted at the phase adder, as the
check inverts a register output, and the second adds the delay rate with
bit 1 at 0. Line numbers are those of the case's stimulus.

============================== ================================ =====================================
Design                         ``rate_carry``                   Words changed in the model
============================== ================================ =====================================
RTL                            pass, 0.29 s                     none
Phase rate bit 10 inverted     fail, first at line 267          249, 243 of them slice 0's
Delay rate bit 1 stuck at 0    fail, first at line 285          92, 61 of them slice 0's
============================== ================================ =====================================

Line 267 holds slice 0's first word after the window has refilled
behind the commit. Both copies pass the twelve runs that the design's
list then held, with ``boundaries``.

With ``rate_carry`` as an extra bench, the slice's function groups
(output folder ``build/signoff/slice_check``, commit ``b6fb498``)
caught 27 of 30 and 19 of 20 mutants, and both rate mutants fell to
``rate_carry``. Without it the design's list caught 25 of 30, below the
release bar of 85%.

5.8 Release Run boundaries_rates
--------------------------------

The stimulus of ``boundaries_rates`` holds the 10,670 lines of
``boundaries`` and then the 4,730 lines of the rate segment, which opens
with its own clk_dsp reset of 30 lines (15,400 lines in all). The host
programme starts as that of ``boundaries``, with record 12, K = 65535
and a threshold of 40. The segments are joined as listed below.

======== ====================================================================
Line     Host action
======== ====================================================================
1,030    record 9 of ``rate_carry`` written and read back, ACTIVE_RECORD 9
10,569   DROP_COUNT, SATURATION_COUNT and FRAME_COUNT of ``boundaries`` read
10,670   clk_dsp reset of the rate segment (stimulus)
10,702   THRESHOLD 4 written (relaxed) and read back
end      every status register read, as in every case
======== ====================================================================

Record 9 is loaded in the ``boundaries`` traffic, after that segment's
only evaluation, because 19 table writes take longer than the gap
between the segments. The clk_dsp reset clears the counters, so the
three counts that ``boundaries`` checks are read in its idle lines. Only
three reads fit between the last count and the reset.
The counts read at the end are those of the rate segment. The model
takes the new record and threshold at the reset line, and the
generator warns if the rate segment reads a frame before the threshold
can have been written.

Slice 0's tone restarts its sample count at the reset, so its lines
match those of ``rate_carry``. The noise of slices 1 to 3 continues the
draw of ``boundaries`` and differs. ``gen_cases.py`` builds both source
cases from the same segment functions, and the regenerated
``boundaries`` and ``rate_carry`` folders are unchanged. The fault check
counts only the words of the rate segment. The results are listed
below.

============================== =================================================
Rate bit                       Words changed in the rate segment (model)
============================== =================================================
Phase rate bit 10 inverted     255, 243 of them slice 0's
Delay rate bit 1 stuck at 0    107, 61 of them slice 0's
============================== =================================================

The twelve runs of the design's list passed in ``make sim``
(``boundaries_rates`` in 0.3 s). The slice's function groups were run
without an extra bench (``signoff run signoff/dtu_slice.toml --only
lock,design,bench,mutants,coverage -j 4``, output folder
``build/signoff/slice_check2``, commit ``591d6e7``). Every group passed, with 98.1% of lines
and 97.0% of branches. The mutant figures are compared below with the
earlier check.

========= ========================== ========================= ==========================
Draw      ``slice_check``, with the  ``slice_check``, list     ``slice_check2``, list
          extra bench                alone                     alone
========= ========================== ========================= ==========================
All       27 of 30 (90.0%)           25 of 30 (83.3%)          27 of 30 (90.0%)
Control   19 of 20 (95.0%)           19 of 20 (95.0%)          19 of 20 (95.0%)
========= ========================== ========================= ==========================

Both rate mutants (phase_rate bit 10 inverted and delay_rate bit 1
stuck at 0) were caught by ``boundaries_rates``, and the survivors are
those of Section 5.1 (slice 5, 8, 25 and 111). The check took 237 s for
mutants and 47 s for the bench group. A release run (``--release``)
refuses ``--only``, so the release bars were not applied to this
figure, and a full release run was not made. The top's groups were not
rerun with ``boundaries_rates``. The top's draw holds no mutant of the
rate registers.

6. Flat Timing
==============

``scripts/flat_timing.tcl`` times the whole block in one sta session for
each mode and corner. It links the final netlists of both sign-off runs,
reads the top's SPEF and the slice's SPEF once under each slice
instance, and applies the top's SDC with propagated clocks and 5% OCV.
It reads the platform Liberty that the flow and the sign-off read, which
differs from the kit's own copy in delays and pin loads.

The session fails when a driver has no parasitics. Port budgets count
from the clock arrival at the top's own register nearest the mean of the
top's registers, the reference that the top's sign-off uses with the
slices as blocks. Without this change the SDC's reference would be
averaged over every slice flop as well, which moved it 0.65 ns earlier
and turned the ``pkt_ready`` hold checks negative. The settings of each
session are listed below.

=============== ========================================================
Setting         Value
=============== ========================================================
Netlists        ``layout/final.v`` of both sign-off runs
Parasitics      top SPEF, and the slice SPEF under ``u_slice0`` to 3
Constraints     ``constraints/dtu_top/func.sdc`` or ``shift.sdc``
Corners         slow (1.08 V, 125 C) and fast (1.32 V, -40 C), one a session
Pass            no unannotated driver, setup and hold slack of 0 or more
=============== ========================================================

7. Revision Field and Spare Cells
=================================

The ID register's revision field (interface document, Section 3) is
read against the model in every bench run, because the case generator
takes the ID from the model's status and each case reads it. The
``resets`` case reads it twice more, after the counters and after the
last double reset. The model states the ID as identifier and revision,
and its tests hold the field layout and the register table of the
interface document to it. The runs that show the check failing on a
wrong revision are listed below.

======================================================= ===================================
Run                                                     Result
======================================================= ===================================
RTL copy with REVISION 8'h02, release cases             12 of 12 bench runs fail
                                                        (``register 100 reads 44540002``)
The same copy, cases from ``gen_cases.py --revision 2`` 12 of 12 pass
Model tests on a copy with REVISION 0x02                ``test_id_fields`` and
                                                        ``test_id_against_interface`` fail
======================================================= ===================================

With the field in the RTL, the sign-off's function groups of the top
passed with coverage of 98.9% of lines and 98.3% of branches and with
27 of 30 mutants caught (18 of 20 in control). No mutant of that draw
fell in ``revision_ties.sv`` or the ID read.

Spare flops have their clock, reset and inputs tied low and belong to
no scan chain. The scan shift simulation and the floorplan check leave
every ``spare_*`` flop out of their chain counts, and so do the clock
tree's bank target and ``scripts/clock_latency.tcl``. With the budgets
of release 1.2 that script fails on release 1.1's layout, its bad-input
run:

.. code-block:: text

   CLOCK slow  clk_dsp u_slice0   3881   3.547   3.790   4.110   0.564   0.420 FAIL
   CLOCK slow  clk_dsp block     17868   3.462   3.741   4.112   0.650   0.630 FAIL
   CLOCK FAIL 5 budgets missed at the slow corner

8. Table Macro Inputs
=====================

8.1 Check
---------

The delay-model table of ``dtu_top`` has two banks of
RM_IHPSG13_1P_512x64_c2_bm_bist (``u_model_table.g_bank[0]`` and
``[1]``), clocked by the free-running clk_dsp. Their rows survive a reset
of ``rst_dsp_n`` alone (block specification, Sections 2.2 and 4.3), so a
reset assertion must not change a macro input within a cycle, and a write
at the macro's clock edge is then made whole or not at all. The check is
run with::

    make macro-inputs

``scripts/macro_inputs.py`` reads the design's RTL file list with Yosys
and read_slang, with the macro (from its slow Liberty view), the clock
gate cell sg13g2_slgcp_1 and ``dtu_slice`` as black boxes and the other
kit cells from the bench's models, and flattens ``dtu_top``. From every
bit of A_MEN, A_WEN, A_REN, A_ADDR and A_DIN of each bank it walks back
through combinational cells and stops at the first flop or latch. The
drivers at this first level are judged as listed below.

====================================================================== ========
Driver                                                                 Result
====================================================================== ========
Flop without reset or with a synchronous one (``$dff``, ``$dffe``,
``$sdff``, ``$sdffe``, ``$sdffce``)                                    pass
Constant 0 or 1                                                        pass
Flop with an asynchronous set, reset or load (``$adff``, ``$adffe``,
``$dffsr``, ``$dffsre``, ``$aldff``, ``$aldffe``)                      fail
Latch                                                                  fail
Input port, black box, undriven net, x or any other cell kind          fail
====================================================================== ========

The flops of the first level must also load only at clk_dsp edges, so
the registers behind them are checked as a second level in functional
mode. Yosys writes a second netlist in which ``scan_mode`` and
``scan_en`` are made internal wires (``delete -port``), tied to 0
(``connect -set``) and folded with ``opt_expr -mux_undef``, and the
check fails if either port is missing. From the D input, enable and
synchronous reset of every first-level flop, and from the enable of each
clock gate on its clock, the walk goes back through combinational cells
to the next registers. Their asynchronous controls are judged as listed
below.

======== ======================================================================
Result   Second-level register
======== ======================================================================
pass     Flop without asynchronous control, or with its controls tied to a
         constant (``u_reset_distribution.u_host_reset_sync``)
pass     Flop whose asynchronous reset is driven, through combinational cells,
         only by flops of the kind above (``table_stages``,
         ``u_host_reset_sync``)
fail     Flop whose asynchronous reset is reached by an input port, a flop with
         an asynchronous control, a latch or a black box
fail     Latch
======== ======================================================================

The load value of a ``$aldff`` counts as part of its reset. A black box
or undriven net in front of a first-level flop fails, while input ports
there are listed and not judged. The clock of every register of both
levels must come from the ``clk_dsp`` port through combinational cells
and clock gates only.

A second-level register that is clocked through a clock gate is loaded
in part if the gate's enable changes inside a cycle and passes a
cut-short pulse. Such a part load matters only in a register that keeps
it. A register that the DSP reset clears is cleared two or three
``clk_dsp`` edges after ``rst_dsp_n`` falls, and until then it can only
steer whole accesses at clean edges. That access is a read of some
row, or the posted write held back or let through, and its address and
data come from clean registers (design review, Section 1, row V7). The
held row command copy is cleared by the host reset only, so a part load
there stays and is later written to a macro.

A clock gate on the clock of a second-level register is therefore judged
only for the gated registers that keep their value through a DSP reset.
Such a register has no asynchronous control from the DSP reset tree,
which leaves an asynchronous reset from
``u_reset_distribution.u_host_reset_sync`` or none. A register with only
some of its bits cleared from the tree is judged. The tree is given in
the script as a name pattern (``DSP_RESETS``), and the check fails when
the pattern matches no register. A register that the pattern misses is
judged, so a renamed stage can only make the check stricter. On
``fcbbacb`` the pattern matches the registers listed below.

==================================================== ============ ===================================
Register                                             Kind         Reset
==================================================== ============ ===================================
``u_reset_distribution.u_reset_sync.stages``         ``$aldff``   Cleared from ``rst_dsp_n``
``u_reset_distribution.slice_stages[0]`` to ``[3]``  ``$aldff``   Cleared from ``rst_dsp_n``
``u_reset_distribution.top_stages``                  ``$aldff``   Cleared from ``rst_dsp_n``
``u_reset_distribution.table_stages``                ``$dff``     None, loaded from ``u_reset_sync``
==================================================== ============ ===================================

From GATE and SCE of every judged gate the walk goes back, in the same
functional netlist, to a third level of registers. These are judged by
the second-level rule, and their clock must come from ``clk_dsp`` as
well. A gate that is not judged is still walked and listed, with the
reason and with any register at its enable that would fail if the gate
were judged. The check fails when no gate is judged or when no register
is in front of the gates judged.

The script prints one line for each failing register and pin, for a
failing second-level register the reset source and the first-level
registers that it feeds, and for a failing third-level register the
reset source, the clock gate and the second-level registers behind that
gate. It then lists the instances covered, the first-level registers by
kind, the second- and third-level registers grouped by reset source,
the registers of the DSP reset tree, and each clock gate of the third
level with the registers that it clocks, the registers at its enable and
its verdict or the reason it is not judged. It ends with
``MACRO INPUTS PASS`` or ``MACRO INPUTS FAIL``. It also fails when Yosys
fails, when a file is missing or when it does not find exactly two
matching instances. ``--instances`` takes
another pattern for the flattened instance names and ``--count`` the
number expected. ``--rtl-override FILE`` replaces the listed RTL file of
the same name, and ``--rtl-root DIR`` reads the whole list from the
``rtl/`` tree under DIR, for a trial or an older release.

The self-test (``--self-test``) reads the banks in
``tests/cases/macro_inputs/``, with the clock named ``clk`` unless
listed otherwise. The DSP reset tree is ``reset_stages`` (two plain
flops) and ``port_stages`` (cleared from ``rst_n``) unless listed
otherwise, and ``bad_table`` and ``good_table`` are run without one. In
the gate cases ``host_stages`` stands for the host reset's synchronizer.
The first eight cases have no clock gate on the clock of a second-level
register and are run with an empty third level allowed. Each case checks
the verdict, the flagged registers and the gates not judged. The cases
are listed below.

======================== ============ =========================================================
Case                     Expected     Reason
======================== ============ =========================================================
``bad_table``            fail         Address flop cleared asynchronously behind a mux, only
                                      ``bank_address`` flagged at A_ADDR
``good_table``           pass         Flops with a synchronous reset or none
No matching instance     fail         Pattern ``u_table``
Missing source           fail         ``other_table.sv`` does not exist
``bad_reset_table``      fail         ``held_row`` (into the address D) and ``address_load``
                                      (into its clock gate) cleared from ``rst_n``, only those
                                      two flagged
``good_reset_table``     pass         The same registers cleared from the last flop of a
                                      two-flop synchronizer, through a ``scan_mode`` mux
``good_reset_table``     fail         Test ports not tied, so ``rst_n`` reaches the resets
``good_reset_table``     fail         Clock named ``clk_dsp``
``bad_gate_table``       fail         ``held_row`` cleared by ``host_stages`` only, and
                                      ``row_load`` (into the enable of its clock gate) cleared
                                      from a flop that ``rst_n`` clears, only ``row_load``
                                      flagged, at the third level
``good_gate_table``      pass         ``row_load`` cleared from the last flop of the two-flop
                                      synchronizer
``cleared_gate_table``   pass         As ``good_gate_table``, and ``held_write``, cleared from
                                      ``reset_stages``, gated from a flop that ``rst_n`` clears,
                                      ``u_write_gate`` not judged
``good_gate_table``      fail         ``host_stages`` taken into the tree, so no gate is judged
``good_gate_table``      fail         Tree pattern of ``dtu_top``, which matches no register
``good_reset_table``     fail         Empty third level not allowed
======================== ============ =========================================================

8.2 Results
-----------

The check was run on the repaired RTL (``rtl/`` of commit ``e0cb0ba``)
and on release 1.3, whose tree was written to ``build/release_1.3`` with
``git archive 7df7237 rtl`` and read with ``--rtl-root``. A scratch copy
of release 1.3 with the asynchronous resets of ``bank_enable``,
``bank_write``, ``bank_address`` and ``held_wdata`` removed from
``model_table.sv`` was run as well. Each run takes about 1 s, and
``make macro-inputs`` with its self-test about 6 s. The results are
listed below.

============== ========================== =========================== ======================
Design         First level                Second level                Result
============== ========================== =========================== ======================
Repaired RTL   7 (86 bits), ``$dff``      10 (94 bits), none flagged  ``MACRO INPUTS PASS``
Release 1.3    7 (86 bits), all flagged   9 (93 bits), all flagged    ``MACRO INPUTS FAIL``
Scratch copy   7 (86 bits), ``$dff``      10 (94 bits), all flagged   ``MACRO INPUTS FAIL``
============== ========================== =========================== ======================

On the repaired RTL the second-level registers fall into four groups by
reset source, as listed below.

=============================================== ============================================ =====
Reset source                                    Registers                                    Bits
=============================================== ============================================ =====
None                                            ``u_reset_distribution.table_stages[1]``     1
``table_stages[1]`` (``table_rst_n``)           ``busy``, ``step`` and ``record`` of the     23
                                                evaluator, ``held_addr``, ``held_write``
``table_stages[1]`` and ``u_host_reset_sync``   ``pending``, ``in_flight``                   4
``u_host_reset_sync`` (``host_rst_n``)          ``u_command_crossing.target_data[65:2,0]``,  66
                                                ``done_tag``
=============================================== ============================================ =====

On release 1.3 every first-level register is flagged at both banks, as
in these lines of the report:

.. code-block:: text

   FAIL  u_model_table.bank_address[0][8:0]       $aldff   u_model_table.g_bank[0].u_sram.u_macro A_ADDR[8:0]
   FAIL  u_model_table.bank_enable[0:0]           $aldff   u_model_table.g_bank[0].u_sram.u_macro A_MEN
   FAIL  u_model_table.bank_write[0:0]            $aldff   u_model_table.g_bank[0].u_sram.u_macro A_WEN
   FAIL  u_model_table.held_wdata[63:0]           $aldff   u_model_table.g_bank[0].u_sram.u_macro A_DIN[63:0]

Its nine second-level registers are all cleared by ``top_rst_n``, whose
last stage is itself cleared from ``rst_dsp_n``. ``held_write`` feeds
the write flops, and ``seen_tag`` the enable of the command's clock
gate:

.. code-block:: text

   FAIL  u_model_table.held_write                 $aldff   reset from u_reset_distribution.top_stages[1] ($aldff, asynchronous)
         in front of u_model_table.bank_write[0:0], u_model_table.bank_write[1:1]
   FAIL  u_model_table.seen_tag                   $aldff   reset from u_reset_distribution.top_stages[1] ($aldff, asynchronous)
         in front of u_model_table.held_wdata

The scratch copy passes the first level but fails the same nine
registers, and ``top_stages[1]`` as well, because it drives the
synchronous reset of ``bank_enable`` and ``bank_write`` and is cleared
straight from the port. Without its reset, ``bank_address`` is inferred
by read_slang as a memory, which the walk does not know. The script
therefore reads the RTL with ``--no-implicit-memories`` and maps any
memory that is left to flops.

The third level was run on commit ``fcbbacb``, on commit ``5cc43e7`` and
on release 1.4 (commit ``978d193``). The two older trees were written
with ``git archive`` and read with ``--rtl-root``. Each run takes about
1.4 s, and ``make macro-inputs`` with its 14 self-test cases about 7 s.
The results are listed below.

============================= ===================== =========================== ======================== ======================
Design                        First level           Second level                Third level              Result
============================= ===================== =========================== ======================== ======================
``fcbbacb``                   7 (86 bits), ``$dff`` 10 (94 bits), none flagged  3 (3 bits), none flagged ``MACRO INPUTS PASS``
``5cc43e7``                   7 (86 bits), ``$dff`` 10 (94 bits), none flagged  3 (3 bits), 2 flagged    ``MACRO INPUTS FAIL``
Release 1.4 (``978d193``)     7 (86 bits), ``$dff`` 10 (94 bits), none flagged  3 (3 bits), none flagged ``MACRO INPUTS PASS``
============================= ===================== =========================== ======================== ======================

On each tree six second-level registers are clocked through three clock
gates, and the DSP reset tree clears five of them. Only the gate of the
held row command copy is judged, and the other two are listed as not
judged. When every gate was judged, the third level held 12 registers
(14 bits) on each tree and flagged 3, 6 and 4 of them, so all three
trees failed. The gates are listed below with their verdicts. In release
1.4 the row command copy is ``u_command_crossing.target_data``, behind
``u_command_crossing.u_target_gate``.

========================================= ====================== ========================================= =========== =========== ===========
Clock gate                                Clocks                 Enable from                               fcbbacb     5cc43e7     978d193
========================================= ====================== ========================================= =========== =========== ===========
``u_control_crossing.g_held.u_held_gate`` ``held_copy``          ``u_request_sync.q``, ``acknowledge``,    pass        fail        pass
                                                                 ``u_host_reset_sync.q``
``u_model_evaluator.u_datapath_gate``     ``busy``, ``step``,    ``epoch_seen``, ``flag_epoch_valid``,     not judged  not judged  not judged
                                          ``record``             ``mdl_commit``, the MODEL_ENABLE copy,
                                                                 ``busy``
``u_model_table.u_command_gate``          ``held_addr``,         ``held_copy[0]``, ``done_tag``,           not judged  not judged  not judged
                                          ``held_write``         ``in_flight``, ``pending``
========================================= ====================== ========================================= =========== =========== ===========

On commit ``5cc43e7`` the crossing's request synchronizer and
acknowledge are set by ``top_rst_n``, whose last stage is cleared from
``rst_dsp_n``. At a DSP reset the enable of the held copy's gate
(``target_load``) can then fall inside a cycle and load the 76 row
command bits in part, as these lines of the report show:

.. code-block:: text

   FAIL  u_control_crossing.acknowledge           $aldff   reset from u_reset_distribution.top_stages[1] ($aldff, asynchronous)
         in front of u_control_crossing.g_held.u_held_gate.u_cell, clock of u_control_crossing.g_held.held_copy
   FAIL  u_control_crossing.u_request_sync.q      $aldff   reset from u_reset_distribution.top_stages[1] ($aldff, asynchronous)
         in front of u_control_crossing.g_held.u_held_gate.u_cell, clock of u_control_crossing.g_held.held_copy

On commit ``fcbbacb`` both registers are cleared from
``table_stages[1]`` and pass, and the gate's third source,
``u_host_reset_sync.q``, has no reset. Release 1.4 passes at the same
gate because its command crossing's clk_dsp side took ``host_rst_n``.

The evaluator's datapath gate clocks ``busy``, ``step`` and ``record``,
which ``table_stages[1]`` clears. Its enable (``start | busy``) comes
from ``epoch_seen``, ``flag_epoch_valid`` and ``mdl_commit`` of
``u_model_broadcast``, which takes ``top_rst_n``, and on ``5cc43e7`` and
release 1.4 also from the ``clk_dsp`` copy of MODEL_ENABLE. A DSP reset
in a cycle in which an evaluation starts can therefore still cut the
datapath clock short. The gate is not judged for the reason given in
Section 8.1, and the report keeps its enable sources in view:

.. code-block:: text

   u_model_evaluator.u_datapath_gate.u_cell
     clock of    u_model_evaluator.busy, u_model_evaluator.record, u_model_evaluator.step
     enable from u_control_crossing.target_copy[31], u_model_broadcast.epoch_seen, u_model_broadcast.flag_epoch_valid, u_model_broadcast.mdl_commit, u_model_evaluator.busy
     not judged: the registers it clocks (u_model_evaluator.busy, u_model_evaluator.record, u_model_evaluator.step) are cleared by the DSP reset (u_reset_distribution.table_stages[1])
     flagged if judged: u_model_broadcast.epoch_seen, u_model_broadcast.flag_epoch_valid, u_model_broadcast.mdl_commit

The table's command gate clocks ``held_addr`` and ``held_write``, which
``table_stages[1]`` clears as well, so it is not judged either. Every
register at its enable meets the second-level rule on all three trees.

8.3 Limits
----------

* Only the two table banks are covered. The slices' frame-buffer banks
  share the wrapper, but a frame written before a reset is never read as
  valid (block specification, Section 3.4).
* At the first level a flop whose asynchronous control is tied inactive
  is still flagged, while the second level takes it as a flop without
  one.
* The walk stops at the third level, where it follows only the enables
  of clock gates. The D inputs and enables of third-level registers, and
  the gates on their own clocks, are not followed.
* Input ports at a third-level gate enable are listed and not judged.
* The check is structural. A flagged reset is not weighed against the
  phase of ``clk_dsp`` in which it can reach a gate enable. A later
  reset of the gated registers counts only as a name match of its source
  against the DSP reset tree, and its number of edges is not checked.
* A second-level register counts as cleared by the DSP reset when a
  register of the tree is anywhere in the cone of its asynchronous
  reset. How that reset is combined with others (``pending`` and
  ``in_flight`` take ``table_rst_n`` and ``host_rst_n``) is not checked.
* Row V7 of the design review was given for the evaluator's registers.
  The same rule also leaves out the table's command gate, where a part
  load of ``held_addr`` would reach A_ADDR before the table reset clears
  it. A register at its enable that breaks the rule is printed as
  ``flagged if judged`` and does not fail the check.
* Functional mode is ``scan_mode`` and ``scan_en`` at 0 only. Any other
  test input is taken as live.
* The check reads the RTL only, never the synthesized or placed netlist.
  Clock gates are known by the cell name sg13g2_slgcp_1 only, so a clock
  gated in other logic fails the clock rule.

9. Host Port Testbench
======================

``tests/host_port/host_port_tb.sv`` drives ``dtu_top`` from a registered
host at the rated clocks and checks eight rules of the register port
around resets and of the order in which host writes reach ``clk_dsp``. It
is built once with Verilator (``-DFUNCTIONAL``), with the
kit's RM_IHPSG13_1P_512x64_c2_bm_bist model and the cell models of the
top-level testbench, and each rule runs alone (``+rule=N``) for seeds 1 to 8
(``+seed=N``). The run is started with::

    make host-port

which calls ``scripts/host_port_sim.py``. The script prints one line for
each run, the first failure of each kind of trial for the first failing
run of a rule and the ready edges of rule 7 summed over its seeds. It ends
with ``HOST PORT PASS`` or ``HOST PORT FAIL`` and the matching exit code.
A failed build, a missing source, a run longer than 120 s or a run without
its own ``RULE N PASS`` line fails the target. Logs are written to
``build/checks/host_port/``. The bench's C++ is compiled at ``-O0``,
because its single initial process becomes one coroutine that took over
nine minutes to compile at Verilator's default ``-Os``.

9.1 Host model
--------------

``clk_dsp`` runs at 8.333 ns and ``clk_reg`` at 50 ns, with a phase between
them drawn from the seed. Every reset time, length and data word is drawn
from the seed as well. The host changes ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata`` 1 ns after a rising edge of ``clk_reg`` and
samples ``reg_ack``, ``reg_rdata`` and ``rst_reg_n`` at the edge. It holds
a request until it samples ``reg_ack``, then drops it or drives the next
request at once. A host that is not reset with ``rst_reg_n`` drops
``reg_req`` while the reset is low (Meiktila-DTU Integration, Section
4.2), and in rule 6 the host drops its request at the first edge that
samples ``rst_reg_n`` low.

Edge 0 of an access is the first edge at which the port can see it, and
``reg_ack`` is due at edge 3. A request still high at edge 3 ends its own
access and the port is idle from edge 4, so back-to-back accesses take four
``clk_reg`` cycles (Meiktila-DTU Block Specification, Section 4.1).

After every reset the host reads ID and waits up to 200 edges for its
acknowledge before any other access. In rules 4 and 7 the access under
test takes the place of that read. Rules 1, 2 and 5 to 7 leave four idle
edges after every access, so their verdicts do not depend on rule 3. Rule
4 reads STATUS back to back and relies on it. In rules 1 to 7
MODEL_ENABLE stays clear and no sample or epoch is driven, so only host
commands reach the table macros. Rule 8 runs the model and drives its
writes back to back.

In rules 4 to 7 a reset release that lands exactly on an edge of either
clock is moved 1 ps later, because such a release is a race in a
simulation without delays. Before each trial of rule 7 one low phase of
``clk_reg`` is lengthened by 0 to 8.332 ns, so that every trial starts from
a new phase of the two clocks.

9.2 Rules and checks
--------------------

The rules, their stimulus and their checks are listed below. The rules
are those of the block specification, Sections 2.2 (rules 1, 2 and 4 to
7), 4.1 (rule 3), 4.2 (rule 4) and 4.3 (rules 2, 4, 5 and 6), and of
Meiktila-DTU Integration, Sections 4.2 and 4.3 (rules 6 and 7). Rule 8
requires that every write to the eight control registers reaches
``clk_dsp`` in the order of the writes (block specification, Section
4.2). Release 1.4, whose row command registers crossed apart from the
control set, fails it (Section 9.3).

======== ================================================== ==============================================
Trial    Stimulus                                           Check
======== ================================================== ==============================================
1 held   12 requests (reads of ID, writes of THRESHOLD)     No ``reg_ack`` answers a request seen while
         first high at the first or second edge after a     ``rst_dsp_n`` is low, and each request is
         fall of ``rst_dsp_n``, which stays low 200 to      carried out after the release
         300 ns
1 seen   4 accesses seen at edge 0, with the fall 0.5 to    ``reg_ack`` at edge 3, and the write in effect
         149.5 ns later                                     after the release
1 table  12 row writes whose TABLE_CMD write (0x2) is held  Every row reads back with its new value
         over a reset as above, with TAG 1 shown complete
         before each
2A       9 rows of a record written, TAG 1 shown complete,  The read returns the row's own value, and
         TABLE_ADDR moved to one of them, ``rst_dsp_n``     every row of the record reads back unchanged
         low 200 to 360 ns, then a READ with TAG 0
2B       12 writes of row 0x12E, with ``rst_dsp_n`` low     TABLE_DONE_TAG reaches TAG within 50 STATUS
         200 to 300 ns from 1 to 150 ns after the           reads, and the row holds the new value
         TABLE_CMD acknowledge
2C       4 rows written (row 0 among them), TAG 1 shown     TABLE_DONE_TAG and TABLE_CMD read 0, no macro
         complete, ``rst_reg_n`` low 200 to 300 ns          access follows, and the rows read back
                                                            unchanged
3        6 control registers written with distinct values,  ``reg_ack`` at edge 3 of every access, each
         then 60 accesses, one in five a write. Three in    read returns its own register's value, a
         five are driven right after edge 3 of the          write returns zero, one acknowledge per
         previous access, the others after one or two idle  access and none while no request is held, and
         edges. Each read follows an access that returned   the registers read back afterwards
         a different value
4 host   8 trials with TAG 1 shown complete and             The first STATUS read and every later one
         ``rst_reg_n`` alone low 200 to 360 ns, falling at  before the post show TABLE_DONE_TAG 0,
         a random point of six consecutive ``clk_reg``      TABLE_CMD reads 0, no macro access comes
         cycles, so at any point of the status crossing's   before the post, and no STATUS read seen
         round. The first access after the release is a     before the command's macro access shows the
         STATUS read. In half the trials a read of row 0    new TAG
         (TAG 1) is posted right after it, in the others a
         read or write of a kept row follows six more
         STATUS reads and a read of TABLE_CMD. STATUS is
         polled back to back from the acknowledge of the
         post
4 both   8 trials as 4 host with both resets falling        As 4 host
         together. One rises 200 to 360 ns after the fall
         and the other 0 to 500 ns later, each order in
         four trials
5        12 row commands (three in four writes) to kept     TAG and TABLE_DONE_TAG read 0, no macro access
         rows, with TAG 0 or 1, and both resets falling     comes until the host posts again, and the
         0.1 to 300 ns after the TABLE_CMD acknowledge and  command's row, row 0 and one more kept row
         released as in 4 both, each order in six trials    read back with their old contents, or with the
                                                            new word if the write reached its macro
6A       16 accesses (reads of ID and STATUS, writes of     No ``reg_ack`` from the raise until the next
         THRESHOLD and of TABLE_CMD posting a row write),   request after the release, TAG and
         with ``rst_reg_n`` low 200 to 360 ns from a fall   TABLE_DONE_TAG read 0, every control register
         in the cycle before edge 0, 1, 2 or 3 of the       holds its reset value, no macro access comes
         access, four trials for each edge                  until the host posts again, and rows as in 5
6B       12 row writes with ``rst_reg_n`` low 200 to 360    As 6A
         ns from 0.1 to 300 ns after the TABLE_CMD
         acknowledge
7        96 trials, a third each of ``rst_dsp_n`` alone,    The read is seen at edge *s* + 7 or *s* + 8
         ``rst_reg_n`` alone and both falling together,     after ``rst_dsp_n``, at *r'* + 7 or *r'* + 8
         each reset low 200 to 360 ns. A read of ID is      after ``rst_reg_n``, counted from the later
         raised at the first, second or third edge after    release with both, and returns ID
         the fall and held over the release
8        Records A and B written, A published,              Order: between ``clk_dsp`` edges
         INTERVAL_FRAMES 8, MODEL_ENABLE set, a sample      ``dsp_control_set`` and ``dsp_command_set``
         every third cycle and an epoch. 13 groups of 54    equal the host's register state after a
         trials, the first after power-up and each later    prefix of its writes, the prefix never
         one after ``rst_dsp_n`` alone low 200 to 650 ns,   shrinks, and the last write is shown within
         released twice at each residue of the six-cycle    7 edges of its edge 1. Around a ``rst_dsp_n``
         crossing round. Each trial writes a row of the     reset the control copy may hold its reset
         published record, publishes the other and posts    value until the host's state returns, by
         the row write. The 42 race trials of a group       edge *r* + 26. Record: no evaluator read
         write TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI,  falls in a record from the macro write of its
         ACTIVE_RECORD and TABLE_CMD back to back, at each  row until the host publishes it again, and
         residue and at 275 to 425 ns before an             every group has evaluator reads
         evaluation. The 12 sweep trials draw the order,
         0 to 3 idle edges before TABLE_CMD and one more
         write of THRESHOLD, INTERVAL_FRAMES or CTRL, and
         meet every distance of 0 to 23 cycles to the
         next evaluation over two groups
======== ================================================== ==============================================

The kept rows of rules 4 to 6 are row 0 and five or seven random rows,
written before the first trial and read back after the last.

In rules 2, 4, 5 and 6 a monitor watches both table macros (``A_MEN``,
``A_WEN``, ``A_ADDR`` and ``A_DIN`` of the SRAM instances under
``u_model_table``). Every macro access must match the command that the
host has posted and not yet seen complete, in kind, row and data. A command
shown complete must have reached its macro, and it may be carried out twice
only when a ``clk_dsp`` reset fell while it was open. A command that is
open when ``rst_reg_n`` falls may reach its macro once, whole and with its
own data, up to the fourth ``clk_dsp`` edge after the fall. The command
logic takes the reset at the second or third edge, and the flops at the
macro pins load from it one edge later. After the release the host counts
the command as lost, and any macro access before its next post fails.

Rule 7 numbers the ``clk_reg`` edges. The edge that saw the held read is
the one three edges before the edge that samples its acknowledge, and *s*
and *r'* are the first edges after ``rst_dsp_n`` and ``rst_reg_n`` rise.
Rule 4 also counts the falls of ``rst_reg_n`` that come while a status
transfer is in flight, with its snapshot taken and not yet loaded. That
count reads the request and acknowledge flops of the status crossing and
serves as coverage only.

Rule 8 logs the host's whole register state at edge 1 of every write. The
order check compares two registers of the top with that log, as listed
below.

========================= ===== ===================================================================
Signal                    Width Fields, high to low
========================= ===== ===================================================================
``dut.dsp_control_set``   32    MODEL_ENABLE, INTERVAL_FRAMES[15:0], ACTIVE_RECORD[4:0],
                                THRESHOLD[9:0]
``dut.dsp_command_set``   76    TABLE_ADDR[9:0], TABLE_WDATA_HI, TABLE_WDATA_LO, WRITE, TAG
========================= ===== ===================================================================

A state that matches no entry of the log from the last match on fails
once, and the check resumes at the next match. A fall of ``rst_dsp_n``
restarts it, because the control copy returns to its reset value (block
specification, Section 2.2), and it resynchronizes at the first match
after the release. The record check watches the same macro pins as the
monitor above. Rule 8 posts only row writes, so every macro read is the
evaluator's. A macro write to a record that the host does not publish
arms a guard on its rows, 32r to 32r + 31, and the host's next write of
that record to ACTIVE_RECORD clears it.

Release 1.4 carries the two register sets on two crossings that each
start a transfer every six ``clk_reg`` cycles. They run in step after
power-up, and a reset of ``rst_dsp_n`` alone restarts only the control
crossing. Rule 8 therefore releases each reset in a drawn ``clk_dsp``
cycle of the ``clk_reg`` cycle before an edge at a chosen residue of that
round, counted from the power-up release. The host moves the evaluations
against its writes by holding back 0 to 11 samples, which stretches a
frame and delays every later evaluation by 25 ns a sample. A read after
40 quiet ``clk_dsp`` edges is taken as the start of an evaluation. That
start only places the trials and never decides a verdict.

A failure is printed as ``RULE N FAIL`` with the trial, the access, the
edge or time and the expected and seen values. The last line of a run is
``RULE N PASS`` or ``RULE N FAIL`` with the number of failed checks.

9.3 Results
-----------

On the RTL of release 1.5 all 64 runs pass (rules 1 to 8, seeds 1 to 8)
in 150 s in the release run's ``make host-port``. A run of rules 1 to 7
takes 0.1 to 4 s, and one of rule 8 18 to 24 s, with 702 record switches,
about 1,500 evaluations and no order or record failure. Every distance of
0 to 23 cycles from a switch to the next evaluation was met in every
seed. In rule 4 a status transfer was in flight
at 5 to 11 of the 16 falls of ``rst_reg_n`` in each seed. Of the open
commands, 6 to 11 of 12 reached their macro before both resets in rule 5,
and 5 to 9 of 12 before ``rst_reg_n`` in rule 6, so both outcomes occur in
every seed.

On the RTL of release 1.4 rules 1 to 7 still pass with the same figures,
and rule 8 fails in all eight seeds, by both checks. ``make host-port``
then passes 56 of its 64 runs in 133 s, of which the build takes 66 s. A
run of rule 8 simulates about 2.1 ms in 21 to 27 s. The failures of rule 8
by seed are listed below.

==== ============== =============== ================== ========
Seed Order failures Record failures Groups that fail   Run time
==== ============== =============== ================== ========
1    29             2               3, 9, 11           20.9 s
2    44             4               5, 6, 7, 11, 12    24.2 s
3    36             3               4, 6, 10, 12       21.1 s
4    27             4               5, 9, 11           22.0 s
5    15             2               4, 8               23.8 s
6    36             3               3, 5, 9, 11        22.9 s
7    34             3               2, 4, 8, 10        26.7 s
8    54             6               3, 4, 5, 6, 10, 12 25.2 s
==== ============== =============== ================== ========

Group 0, which follows power-up with the two crossings in step, fails in
no seed. Of the 275 order failures, 139 show a row command register at
``clk_dsp`` ahead of an earlier control write and 136 a control register
ahead of an earlier row command write. In 119 a TABLE_CMD write overtook
the ACTIVE_RECORD write before it, and 27 of these trials, all race
trials, also fail the record check. There the row write reaches the
record that the host has just unpublished, and the next evaluation still
takes that record and reads its new row with its old ones. Every distance
of 0 to 23 ``clk_reg`` cycles from a switch to the next evaluation was met
in every seed. The two failures of seed 1 in group 11, trial 0, are shown
below.

.. code-block:: text

   RULE 8 FAIL 8 order at clk_dsp, group 11 trial 0, ACTIVE_RECORD 11 to 25 with row write of row
     0x16c = 0x12fe791d666b4993, writes TABLE_ADDR TABLE_WDATA_LO TABLE_WDATA_HI ACTIVE_RECORD
     TABLE_CMD, TABLE_CMD 0 idle edges after the write before it, switch at residue 4, 400 ns before
     an evaluation: clk_dsp copies after the edge at 1744101.1 ns hold control set 0x8001ae00 and
     command set 0x5b04bf9e47599ad264f, no host state from write 3220 on. The command set is that
     after write 3222, TABLE_CMD = 0x3, the control set that after write 3220, TABLE_WDATA_HI =
     0x12fe791d, so write 3221, ACTIVE_RECORD = 0x19 has not reached clk_dsp
   RULE 8 FAIL 8 record at the macros, group 11 trial 0, ACTIVE_RECORD 11 to 25 with row write of
     row 0x16c = 0x12fe791d666b4993, writes TABLE_ADDR TABLE_WDATA_LO TABLE_WDATA_HI ACTIVE_RECORD
     TABLE_CMD, TABLE_CMD 0 idle edges after the write before it, switch at residue 4, 400 ns before
     an evaluation: evaluator read of row 0x162 at 1744167.7 ns falls in record 11, whose row 0x16c
     reached its macro at 1744126.1 ns with ACTIVE_RECORD = 25 written, and the host has not
     published record 11 again

The edges at which rule 7 saw the held read are listed below, for the
eight seeds of ``make host-port`` and for seeds 1 to 64 run alone.

==================================== ============ ============= ===============
Reset                                Counted from Seeds 1 to 8  Seeds 1 to 64
                                                  (+7 / +8)     (+7 / +8)
==================================== ============ ============= ===============
``rst_dsp_n`` alone                  *s*          233 / 23      1,893 / 155
``rst_reg_n`` alone                  *r'*         0 / 256       0 / 2,048
Both, ``rst_dsp_n`` released last    *s*          102 / 42      698 / 336
Both, ``rst_reg_n`` released last    *r'*         0 / 112       0 / 1,014
==================================== ============ ============= ===============

No read was seen outside the two edges. After ``rst_reg_n`` the port
always took the read at *r'* + 8.

On the RTL of release 1.3, 8 of the 56 runs pass (rule 5 in every seed) in
60 s, of which the build takes 50 s. The failures by rule over the eight
seeds are listed below.

======== ============================================= ============================================
Rule     Trials that fail                              Cause
======== ============================================= ============================================
1        12 of 12 held requests, 1 to 4 of 4 accesses  The port sees requests for two edges after
         seen before the fall, 6 to 8 of 12 row writes ``rst_dsp_n`` falls, and the seen-before
         lost                                          access is seen again at edge 3
2        A in every seed, 6 to 11 of 12 in B, C in     An unasked row write after ``rst_dsp_n``
         every seed                                    (the last TABLE_WDATA into the new
                                                       TABLE_ADDR), a lost write shown complete,
                                                       and an unasked read of row 0 after
                                                       ``rst_reg_n``
3        Every access after the first, and the totals  A request still high at edge 3 is seen
         (61 acknowledges for 60 accesses)             again, so each read returns its
                                                       neighbour's data
4        All 8 trials with ``rst_reg_n`` alone in      The first STATUS read shows
         every seed, and every back-to-back STATUS     TABLE_DONE_TAG 1 against TAG 0, and the
         poll                                          table posts an unasked read of row 0.
                                                       The polls fail on the fault of rule 3
5        None                                          Both resets together clear the command
                                                       state on both sides
6        23 to 27 of 28 trials in each seed            An unasked read of row 0 after the
                                                       release (159 trials), dropped row writes
                                                       that reached their macro at the fifth
                                                       ``clk_dsp`` edge after the fall (4), and
                                                       acknowledges with no request held (47,
                                                       the fault of rule 3)
7        163 of 256 trials with ``rst_dsp_n`` alone    The read is seen before the release (77),
         and 13 of 144 with both and ``rst_dsp_n``     at *s* - 3 (14), *s* + 6 (40), *s* + 10
         released last. None after ``rst_reg_n``       (39) or *s* + 11 (6). The reads seen before
         alone or released last                        the release are those of rule 1, and the
                                                       other edges were not traced to a cause
======== ============================================= ============================================

The first failures of seed 1 are shown below, with one rule 6 line from
seed 2.

.. code-block:: text

   RULE 1 FAIL held trial 0, read ID (0x100): reg_ack sampled at edge 1309.8 ns (the host waits for it)
     answers a request seen at edge 1159.8 ns, while rst_dsp_n was low (fell at 1122.1 ns, still low).
     Expected no request seen before the release
   RULE 1 FAIL table trial 0, row write of row 0x038 posted over a clk_dsp reset: row 0x038 reads
     0xb58203ec4a00db73 after its write, expected 0x7cbceb44db576e6e
   RULE 2 FAIL 2A unasked write, read of row 0x369 of record 27 after a clk_dsp reset of 290.4 ns:
     unasked macro row write of row 0x369 = 0xa705f4e12aa2dd8d at 23586.6 ns, with no host command open
   RULE 2 FAIL 2B lost command, trial 1, row write of row 0x12e, rst_dsp_n low 72.6 ns after the
     acknowledge for 280.8 ns: row write of row 0x12e = 0x461b65dd7ebac12d with TAG 0 shown complete
     (TABLE_DONE_TAG 0) at 55287.9 ns, but the macro was never accessed
   RULE 2 FAIL 2C host reset, rst_reg_n low 238.1 ns after TAG 1 shown complete: unasked macro row
     read of row 0x000 at 113133.0 ns, with no host command open
   RULE 3 FAIL 3 back to back, access 2 raised right after edge 3 of access 1: read THRESHOLD (0x003)
     first high at edge 6178.4 ns: reg_ack sampled at edge 2 of the access (6278.4 ns), expected
     edge 3, and reg_rdata 0x8099ba48, expected 0x00000188
   RULE 3 FAIL 3 totals: 61 acknowledges for 60 accesses (46 reads, 14 writes)
   RULE 4 FAIL 4 trial 0, rst_reg_n low from 16729.1 ns to 17070.6 ns: unasked macro row read of
     row 0x000 at 17320.1 ns, with no host command open
   RULE 4 FAIL 4 trial 0, rst_reg_n low from 16729.1 ns to 17070.6 ns: first STATUS read after the
     release (reg_ack at 17627.7 ns) shows TABLE_DONE_TAG 1, expected TAG 0
   RULE 6 FAIL 6 access trial 0, read STATUS (0x101), rst_reg_n low at edge 0 of the access
     (21456.2 ns to 21756.9 ns): unasked macro row read of row 0x000 at 22045.0 ns, with no host
     command open
   RULE 6 FAIL 6 command trial 9, row write of row 0x181 = 0x0146aa695577edec open, rst_reg_n low
     12.0 ns after its acknowledge until 383274.2 ns: macro row write of row 0x181 =
     0x0146aa695577edec at 382988.8 ns, clk_dsp edge 5 after rst_reg_n fell at 382953.8 ns and
     dropped it, expected edge 4 at the latest
   RULE 7 FAIL 7 trial 0, rst_dsp_n alone, low from 1175.1 ns, released at 1502.0 ns: read of ID
     raised at 1178.4 ns has its reg_ack sampled at 1377.4 ns, before the release
   RULE 7 FAIL 7 trial 15, rst_dsp_n alone, low from 18454.6 ns, released at 18770.5 ns: read of ID
     raised at 18575.0 ns seen at edge s + 11, where s is the edge at 18774.0 ns (reg_ack sampled at
     19474.0 ns), expected s + 7 or s + 8

Only rule 8 covers the table while the evaluator reads it, and only with
row writes. The bench does not cover resets
that fall at different times (the two resets of rules 4, 5 and 7 fall
together), or a host that holds an access in progress through
``rst_reg_n``, which the integration datasheet rules out. A
synchronizer that resolves an edge late cannot occur in this simulation,
and a release exactly on a clock edge is not simulated. No read was seen
at *r'* + 7, so that figure is untested. The check against a false
completion in rule 4 has not failed on any RTL run here, because on
release 1.3 the unasked read of row 0 returns TABLE_DONE_TAG to 0 before
the host can post. The limit of the fourth ``clk_dsp`` edge for a dropped
command is derived from Section 2.2 of the block specification, which
gives no such figure itself. The in-flight count of rule 4 reads two flops
inside the status crossing, so it depends on the RTL's names, while the
checks of rules 1 to 7 do not.

The order check of rule 8 reads ``dsp_control_set`` and
``dsp_command_set`` by name. It compares states, so a write that leaves
its register unchanged is not seen, and a state met twice in the log is
taken at its first entry. Around a ``rst_dsp_n`` reset it accepts any
logged value of each set, or the control set's reset value, until the
first match after the release, so order inside that window is not
checked. The record check takes the host's write of ACTIVE_RECORD as the
moment of publication, which is earlier than its arrival at ``clk_dsp``,
and it guards whole records. On release 1.4 the record check can fail
only in a group whose reset left the crossings at a phase where
TABLE_CMD overtakes ACTIVE_RECORD, and only when an evaluation starts in
the few ``clk_dsp`` cycles between the row write at the macro and the
arrival of ACTIVE_RECORD (three cycles in the runs above). The race trials reach that window because they place the
evaluation in 25 ns steps at every residue. Residues are counted from the
power-up release, so the phases reached depend on the six-cycle round of
the crossings, and a release that a synchronizer resolves one edge later
can shift the phase by one.
