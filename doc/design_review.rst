.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their coverage
.. ----------------------------------------------------------------------

==========================
Meiktila-DTU Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing
case and fixed in the plan, and each has the test or run that covers it.
Severity is high where the block would give wrong data in normal
operation, and medium where it fails at a limit or costs a target.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame N is still in the interpolator and rotator when the read for
       frame N+1 is issued, so no single load cycle gives one output frame
       both the new delay and the new phase.
     - high
     - Per-frame snapshot of D, mu and the phases at the read request,
       accumulators advance after it, commit loads just before it
       (specification Sections 3.6 and 4.4).
     - Bench runs ``commit_phase`` and ``workload``
   * - R2
     - The top's own frame count differs from the slices' frames after
       reset or a missing strobe, and a commit tears a frame.
     - high
     - Slices return ``sts_frame_start``, and the top times every commit
       from slice 0's flag.
     - Bench runs ``reset_phase`` and ``commit_phase``, slice assertion
       on the commit cycle
   * - R3
     - Scan shift through the reset distribution flops resets a slice.
     - high
     - In ``scan_mode`` a multiplexer after the last stage drives the
       slice reset from the ``rst_dsp_n`` port.
     - Scan shift simulation through every chain
   * - R4
     - After reset, frames never written are read as X or old data.
     - medium
     - Frames-written rule: such reads return zero samples.
     - Bench run ``delay_jump`` (D = 508 after reset, ``rst_dsp_n`` alone
       in traffic), bench run ``long_run`` (write count wrapping at frame
       1024), four-state simulation
   * - R5
     - A delay jump of more than one frame leaves a wrong window.
     - medium
     - Refill with two reads, incomplete windows give zero frames, and
       exactly two are zeroed after a jump.
     - Bench run ``delay_jump``
   * - R6
     - A host write lands between the evaluator's reads of one record.
     - medium
     - The bank of the active record is locked for the evaluation.
     - Bench run ``table_lock``
   * - R7
     - Slice area left out scan, so the outline gave 60% utilization.
     - high
     - Slice size derived from the scan netlist at 56%.
     - Placed utilization in the floorplan check
   * - R8
     - Mixed cell-count basis could set TAPS wrongly.
     - medium
     - Placed cells are the basis, synthesized and placed counts are
       both reported.
     - Counts at synthesis and placement in runs/
   * - R9
     - No top rows on the west edge for port buffers and diodes.
     - medium
     - West strip of the top's own rows.
     - Top placement and the floorplan check
   * - R10
     - Feeding TopMetal2 from north and south exceeds the top's IR share.
     - medium
     - Feed at the west and east ends of the TopMetal2 straps.
     - Sign-off ir at the top with the real feed points

2. Second Review
================

A second reading of the plan raised the cases below. Each held for the
plan, and the specification and design were changed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The host has written half of a record when its evaluation starts.
       The lock holds back only the later writes, so the interval uses
       five new and five old words.
     - high
     - The evaluator reads only the record that ACTIVE_RECORD publishes,
       sampled once at each evaluation start, and the host writes only
       unpublished records. Each 64-bit row is written whole through
       TABLE_WDATA_LO and TABLE_WDATA_HI.
     - Bench runs ``workload`` and ``commit_phase`` (record switches),
       ``table_lock``
   * - S2
     - While ``rst_dsp_n`` alone is low, a posted table write is
       acknowledged and lost, and the ``clk_dsp`` copy of K falls back to
       its reset value with nothing to send it again.
     - high
     - The port sees no request while ``clk_dsp`` is in reset, and after
       the release the whole control set is sent again before the next
       request is seen. The latency counts from the seen request.
     - Bench run ``resets``
   * - S3
     - The offset between the epoch and frame 0 changes with each reset
       and is not reported, so two stations differ by up to five samples.
     - medium
     - EPOCH_OFFSET reports the offset in samples, and the evaluated delay
       (and so every phase) carries it as off x 2^32 / 6 frames.
     - Bench runs ``limits`` (offsets 0 to 5) and ``commit_phase``

3. Release 1.2 Changes
======================

The changes of release 1.2 (spare cells, the revision field, the
slice's clock balance and its tighter budget, and the metal-only change
stage) were read in the same way, by a reader who had only the
requirements and the plan. The cases it showed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The block budget of 0.63 ns assumes the top's registers lie inside
       the slices' spread. In run 29 the top's latest register came
       0.352 ns before the slices' latest, so with the slices balanced
       the block still spreads from the top's earliest (3.462 ns) to the
       slices' latest (4.112 ns), 0.650 ns.
     - high
     - The top's ECO measures the gap on both netlists with their
       parasitics (``flow/dtu_top/flat_clock.tcl``) and hangs the top's
       balance window from the slices' latest register.
     - Clock latency check of ``make signoff`` at both corners (run 33)
   * - M2
     - A spare flop has its clock tied low, and the metal-only stage's
       frozen check keeps the clock tree, so a fix that needs a state
       bit cannot use one without failing that check. A used spare flop
       is also on no scan chain.
     - medium
     - None in release 1.2. A fix that uses a spare flop connects its
       clock to the nearest leaf net of its clock and lists that flop
       under the frozen check's exceptions with its reason, and it loses
       scan on that bit. The trial change uses gates only.
     - Specification Section 8.3, release notes
   * - M3
     - The plan quoted the ECO's expected slice spread (0.292 ns) as the
       result of run 32, where the sign-off measured 0.328 ns, and it
       claimed the block budget held without a block measurement.
     - low
     - The specification quotes measured figures and the release run's
       block figures.
     - Specification Section 8.2
   * - M4
     - Eight of the sixteen revision tie cells drive nothing, against
       the rule that every cell serves the function.
     - low
     - None. The idle tie of each pair is the metal-only target of its
       bit, so a change needs no new cell. The specification states the
       reason.
     - Specification Section 8.3, trial change of
       ``runs/dtu_top_metal_trial.rst``

4. Release 1.2 Review
=====================

Release 1.2 was read after its sign-off, with its run records. The
findings are listed below with the run that answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's flow, run again from the same stages in another
       checkout, gave another global route (routed extraction -0.283 ns
       against run 38's -0.158 ns), so a rebuild of a release need not
       give the release's figures.
     - medium
     - ``optimize_mirroring`` took nets of equal length in memory order,
       so one flop's orientation followed the session's history. It now
       runs in a session of its own on the database as read, at both
       levels.
     - ``runs/dtu_top_grt_repeat.rst``: two builds from one database give
       byte-identical databases
   * - F2
     - The top's VSS drop was 0.614% in runs 25 and 29 and 0.098% in run
       38 with the grid unchanged, and no document said why.
     - low
     - None to the grid. Four VSS rails of the west strip join the grid
       only in the east column, and run 29 placed a port buffer on one
       of them. Both figures are right for their layouts, and the risk of
       a load on those rails is stated in the integration notes.
     - ``runs/dtu_top_ir_change.rst``
   * - F3
     - Coupling is 40% of the slice's net capacitance and 43% of the
       top's, and no run estimated its effect on timing.
     - medium
     - None to the layout. A coupling-derated estimate on the release's
       extraction bounds the effect, and its negative slacks are listed
       as a weakness.
     - ``make coupling-timing``, ``runs/dtu_coupling_run38.rst`` and the
       release run's record
   * - F4
     - Section 9 of the integration notes gave release 1.1's figures.
     - low
     - Every figure there is renewed on the release run's databases, with
       the power split for integrators.
     - Integration notes, Sections 2 and 9

5. Release 1.3 Changes
======================

The changes of release 1.3 (clock gating that follows the data, the
slice's tree without insertion delay and its balance below the gates,
and the revision field) were read by a reader who had only the
requirements and the specification. The cases it showed are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - In capture with ``scan_mode`` high the slice's gates were forced
       open, so a fault that holds a gate enable low passes every
       pattern, and in function that register never loads.
     - medium
     - The slice's gates open on ``scan_en`` only, as the top's already
       did, so capture runs every gate on its enable.
     - Bench run ``scan_exit`` (traffic with ``scan_mode`` high), scan
       shift simulation
   * - P2
     - The tree stage sizes its delay cells on placement estimates, which
       miss single branches by up to 0.37 ns, so a gated branch can end
       late after routing.
     - medium
     - The ECO balances again on the extracted layout with the same
       rule, below the gates. A branch that ends late is not shortened,
       and the clock latency check of ``make signoff`` bounds the result.
     - Clock latency check of the release run
   * - P3
     - A spare flop hung on the nearest leaf net may sit behind a clock
       gate that opens once a frame, so a metal-only fix would lose or
       hold its pulse.
     - medium
     - A spare flop takes the nearest leaf net that no clock gate
       drives.
     - Specification Section 8.3
   * - P4
     - Parts of release 1.2 and of release 1.3 read the same ID, and
       the first metal-only change of each would read 0x02.
     - low
     - None. The field counts metal-only changes of one base-layer set,
       and moving it for a base-layer release changes every case's
       expected ID and the metal-only trial. The specification states
       that the ID does not tell the two releases apart.
     - Specification Section 8.3, interface document Section 3
   * - P5
     - Two enables of the gate table, read literally, would stop the
       pipelines (no stage valid after reset) or hold a port strobe.
     - low
     - The table names the select or the lead among the enables, and the
       specification states that the port strobes and status pulses stay
       ungated.
     - Specification Section 8.4, every bench run
   * - P6
     - The specification called the revision field the only RTL change
       since release 1.1.
     - low
     - The sentence is dated to release 1.2.
     - Specification Section 8.3

6. Open Changes
===============

One change to the floorplan came from the implementation and has not had
a review of its own. It is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - With the two table banks around a band at mid height of the
       column, the placer spread the evaluator and merge to both sides of
       both banks, and global routing overflowed over the banks (run 7,
       9,718 overflows). Stacked at the north end with their pins facing
       south, bank 1's buses crossed bank 0, and detailed routing did not
       converge there (run 9, 1,409 violations).
     - medium
     - Both banks stand upright side by side at the north-east corner
       (bank 0 R90, bank 1 R270), with their pin edges facing each other
       across a 112.5 um channel that opens south onto the logic block.
       No bus crosses a bank. The banks' Metal4 supply pins then run
       east-west under the TopMetal1 pairs, and the floorplan script sets
       each bank so that a VDD line crosses its short VDD! pins.
     - Top runs 9, 10 and 16 in ``runs/runs.rst``
