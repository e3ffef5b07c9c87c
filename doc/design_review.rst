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
       request is seen. The latency counts from the seen request. Up to
       release 1.3 the port learned of the reset through a plain
       two-flop synchronizer and saw requests for up to two ``clk_reg``
       edges after the fall (Section 6, Q1).
     - Bench run ``resets``, host port bench rule 1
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

6. Release 1.4 Repair
=====================

Simulation of the release 1.3 RTL at its rated clocks against the
specification's rules showed the faults Q1 to Q4, and the bank-mapping
note still gave release 1.1's figures (Q5). The repair was then read by
a reader who had only the requirements and the specification, and the
cases V1 to V8 are that reading's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A request at the first or second ``clk_reg`` edge after
       ``rst_dsp_n`` falls is acknowledged while the DSP side is in
       reset, and a row write posted so is lost (4 of 12).
     - high
     - The DSP reset clears the port's running flag directly, and only
       the release passes its reset synchronizer.
     - Host port bench rule 1
   * - Q2
     - ``rst_dsp_n`` alone clears the table's seen and done tags while
       the host keeps TAG, so a kept TAG 1 posts an unasked write, and a
       command in flight shows complete without being written. After
       ``rst_reg_n`` alone the reset TAG 0 posts a read of row 0.
     - high
     - The row command crosses on a crossing of its own whose ``clk_dsp``
       side, TABLE_DONE_TAG and the read result only ``rst_reg_n``
       clears. A command is posted while TAG differs from
       TABLE_DONE_TAG, so a command that ``rst_dsp_n`` dropped is posted
       again after the release.
     - Host port bench rule 2
   * - Q3
     - A registered host holds ``reg_req`` until edge 3, where the port
       took it as a new access, so 56 of 60 reads returned another
       access's data.
     - high
     - The port sees a request only in its idle stage, so a request held
       at edge 3 ends the access and back-to-back accesses take four
       cycles.
     - Host port bench rule 3, bench run ``registers`` (held read)
   * - Q4
     - The asynchronous clear of the flops in front of the table's macro
       inputs reaches the macro around the edge after the fall, so a
       write can take a partly cleared address or data.
     - medium
     - The evaluator and the table's command logic take each reset at a
       ``clk_dsp`` edge, and the flops at the macro inputs have no
       asynchronous reset.
     - ``make macro-inputs`` (fails on release 1.3)
   * - Q5
     - The bank-mapping note gave the port latencies of release 1.1.
     - low
     - Measured again on the repaired release.
     - Bank-mapping note
   * - V1
     - A host that holds ``reg_req`` through ``rst_reg_n`` makes its
       TABLE_CMD write again after the release, against the reset
       TABLE_ADDR and data, and writes zeros to row 0.
     - high
     - None in the design, since the access is the host's. The
       integration notes state that an access dropped by ``rst_reg_n``
       is lost and that a host not reset with it drops ``reg_req``.
     - Integration notes Section 4.2
   * - V2
     - After ``rst_reg_n`` alone a host that kept its own copy of TAG,
       or of the control registers, posts nothing or runs with
       ACTIVE_RECORD 0 and K = 16.
     - high
     - The integration notes list the registers to write again, in
       order, and state that TAG reads 0 and that a command whose
       completion was not seen is posted again.
     - Integration notes Section 4.2, host port bench rule 2
   * - V3
     - After ``rst_reg_n`` alone the status crossing loads a snapshot
       sampled before the reset, so STATUS shows TABLE_DONE_TAG 1
       against TAG 0, and a post right after the release reads as
       complete at once.
     - medium
     - The target side of every crossing resets busy, so it loads no
       transfer that started before its reset.
     - Host port bench rules 2 and 4
   * - V4
     - A row command crossing that loads as ``rst_reg_n`` falls could
       give the table the reset values while its logic still runs.
     - medium
     - None needed. The snapshot has no reset, so such a load gives the
       host's values of before the reset, and the synchronized host
       reset clears the command fields, TABLE_DONE_TAG and the command
       state on one edge.
     - Specification Sections 2.2 and 4.2
   * - V5
     - A source reset clears the request and sets the acknowledge
       synchronizer at once, which can pass a start pulse and reload the
       snapshot while the far side samples it.
     - medium
     - The source reset also holds the snapshot load off.
     - Structure only. An RTL simulation does not show the pulse.
   * - V6
     - With ``rst_dsp_n`` falling just before a ``clk_reg`` edge, two
       registers could decide differently whether the request was seen.
     - medium
     - One register decides. The access registers load on every idle
       request, and only the stage register takes the ready state.
     - Host port bench rules 1 and 7 (falls at random phases)
   * - V7
     - The evaluator samples the control copy and the commit logic,
       which ``rst_dsp_n`` clears at once, so the registers behind the
       macro input flops can capture a changing value.
     - low
     - None needed. Those registers change only at ``clk_dsp`` edges, so
       the macro input flops still load a whole set, and a wrong but
       whole access is a read or the posted write.
     - ``make macro-inputs``, which checks the flops at the pins, the
       registers behind them and, for the registers that a DSP reset
       does not clear, the enables of their clock gates. Registers
       further back are not checked.
   * - V8
     - The release figures assumed the other reset high, and several
       sentences of 2.2, 4.1 and 4.2 gave no edge or order.
     - low
     - The figures count from the later release, with the edges at
       which the table logic takes and leaves each reset, the
       completion of a re-posted command and the end of a dropped
       request.
     - Specification Sections 2.2, 4.1 and 4.2

7. Release 1.5 Repair
=====================

Simulation of the release 1.4 RTL showed that a row command could reach
``clk_dsp`` ahead of an earlier control write (W1). The repair was then
read by a reader who had only the requirements and the specification,
and W2 and W4 are that reading's. W3 was found while W2 was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With record A published and the model running, the host writes a
       row of A to TABLE_ADDR and the data registers, then ACTIVE_RECORD
       = B and TABLE_CMD back to back. The row command crossing starts
       one ``clk_reg`` cycle before the control crossing, so the row
       write reaches A's macro first, and the next evaluation takes A
       and reads its new row with its old ones.
     - high
     - All eight control registers cross on one crossing, so every
       transfer carries them together. The row command bits load with
       the rest, and only the host reset clears them.
     - Host port bench rule 8 (fails on release 1.4 in every seed)
   * - W2
     - The fall of ``rst_dsp_n`` set the crossing's request synchronizer
       and acknowledge asynchronously, so the enable of the held row
       command copy's clock gate could change inside a cycle and load
       the 76 bits in part. After the release the table posts the
       partial command, and the reload that follows, with the same TAG,
       posts nothing more.
     - medium
     - The crossing's ``clk_dsp`` side takes ``table_rst_n``, which
       asserts and releases just after a ``clk_dsp`` edge, and releases
       on *r* + 3 as before.
     - ``make macro-inputs``, third level (the clock gate enables of the
       registers behind the macro input flops that a DSP reset does not
       clear), which fails on the first merged crossing (commit
       ``5cc43e7``)
   * - W3
     - With the crossing's ``clk_dsp`` side on that reset, a snapshot
       load cut short by the asynchronous fall of the running flag, and
       a request that the same edge let through, could reach the far
       side in the two or three edges before its reset.
     - medium
     - The snapshot loads in every idle cycle, so its clock gate's
       enable does not follow the running flag.
     - Structure only. An RTL simulation does not show a cut-short
       load, and ``make macro-inputs`` does not reach the snapshot.
   * - W4
     - A TAG change that is still crossing at a DSP reset now arrives
       with the control set after the release. If an epoch starts an
       evaluation of a record in the command's bank at once, the
       command waits for the lock, past the *r* + 31 of the figures.
     - low
     - None in the design, since every command waits for a lock of its
       bank. Section 2.2 of the specification states the exception.
     - Specification Section 2.2

8. Open Changes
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
