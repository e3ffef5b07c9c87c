.. ----------------------------------------------------------------------
.. dtu_top_metal_trial.rst
.. Metal-only change trial on the tops of runs 36 and 38
.. ----------------------------------------------------------------------

=====================================
Metal-Only Change Trial, Runs 36 and 38
=====================================

1. Change
=========

The trial is never released. It starts from the top's final database of
a release build (run 36, then run 38, release 1.2) and changes the metal and vias only, with the change list
``eco/metal_trial/changes.tcl``:

* The revision moves from 0x01 to 0x02. Bit 0 goes from its high tie to
  its low tie and bit 1 from its low tie to its high tie.
* STATUS bit 1 reads ``model_running & model_enable`` in place of
  ``model_running``, so that MODEL_RUNNING reads low from the write that
  clears MODEL_ENABLE. The AND is a spare ``sg13g2_nand2_1`` and a spare
  ``sg13g2_inv_1`` of the same cluster.

The same change is ``eco/metal_trial/rtl.patch``, which ``make
metal-trial-synth`` applies to a copy of the RTL and synthesizes, so that
the sign-off's equivalence check compares the changed layout with the
changed RTL. The bench reads the trial's own cases, written by
``scripts/gen_cases.py --revision 2``.

2. Stage
========

``make metal-trial`` copied the release's ``9_final.odb``, removed the
fillers, made the reconnections, destroyed the wires of the touched nets
and routed them again, put the same fillers back and streamed the GDS.
On run 38's top it took 349 s on four threads (482 s on run 36's). Its
own lines of run 38 are listed below.

.. code-block:: text

   metal eco: revision bit 0 from u_register_file.u_revision.g_bit\[0\].u_high to ...g_bit\[0\].u_low
   metal eco: revision bit 1 from u_register_file.u_revision.g_bit\[1\].u_low to ...g_bit\[1\].u_high
   metal eco: spare_column_2_nand2, 156.1 um from u_status_crossing.target_data[1]$_DFF_PN0_
   metal eco: spare_column_2_inv, 1.9 um from spare_column_2_nand2
   metal eco: _14906_/B from reg_status_set\[1\] to spare_column_2_inv_Y
   metal eco: base layers: 0 cells added, 0 removed, 0 moved, fill identical (72383 fill cells)
   metal eco: 0 base-layer cells added, 7 nets rerouted, 338 s
   metal eco: route and stream took 349 s

3. Sign-off
===========

``signoff run signoff/dtu_top_metal_trial.toml -j 4`` judged the changed
top with the release's database as the frozen start. The results of
run 38's trial are listed below beside run 36's.

=============== ========================================== ==========================================
Check           Run 36                                     Run 38
=============== ========================================== ==========================================
Verdict         FAIL on slack                              SIGNOFF FAIL on record only (31 passed),
                                                           then SIGNOFF PASS with ``--record``
frozen          pass, 0 cells added, removed or moved      pass, 6 of 6 items, 0 cells added,
                                                           removed or moved
equiv           pass                                       pass, 6 of 6 items
bench           pass, ID reads 0x44540002                  pass, 16 of 16 items with the trial's cases
lvs             pass                                       pass, 11 of 11 items
slack           setup -0.182 ns (the release candidate's)  pass; func setup +0.348 ns (slow),
                                                           hold +0.073 ns (fast); shift setup
                                                           +1.923 ns (slow), hold +0.073 ns (fast)
drc, power      not finished when recorded                 pass; DRC with the six extra decks 1,830 s
Time            --                                         40 min at four jobs
=============== ========================================== ==========================================

The trial's worst slacks equal the release's within 1 ps (release func
+0.348 ns slow, hold +0.073 ns fast).

The record check of run 38's trial could not compare, because the
trial had never been run with ``--record``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for dtu_top_metal_trial: run once with --record, and commit it
   SIGNOFF FAIL dtu_top_metal_trial (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every other check passed, the six extra DRC decks included. The run
with ``--record`` that followed in the same checkout (29 min at eight
jobs) passed every check and wrote the trial's rows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1757 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu_top_metal_trial: 31 passed; not applicable: rebuilt, faults, record

4. Frozen Check on a Bad Input
==============================

The frozen check was shown to fail on a change that moves a base-layer
cell. On a copy of release 1.1's top with stand-in spare clusters, the
same stage was run with one spare inverter shifted by one site (480
database units), and the frozen check reported:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 54 s
         fail base_layers: 2 changes: spare_reg_1_inv (sg13g2_inv_1 gone from 3396.96 646.38 MX),
              spare_reg_1_inv (sg13g2_inv_1 new at 3397.44 646.38 MX)
         fail placement: 1 changes: spare_reg_1_inv (was 3396.96 646.38 MX, is 3397.44 646.38 MX)

Without the shift the same scratch change passed the frozen check (6 of
6 items, 0 cells added, removed or moved) and took 489 s.

5. Release 1.3
==============

The stage was run again on run 40's top (release 1.3) with the same
change. It took 433 s for route and stream, added, removed and moved no
base-layer cell, left the 72,144 fill cells identical and rerouted the
same 7 nets:

.. code-block:: text

   metal eco: spare_column_4_nand2, 176.6 um from u_status_crossing.target_data[1]$_DFF_PN0_
   metal eco: base layers: 0 cells added, 0 removed, 0 moved, fill identical (72144 fill cells)
   metal eco: 0 base-layer cells added, 7 nets rerouted, 418 s

Its sign-off, run once with ``--record`` (51 min at four jobs), gave
SIGNOFF PASS with 31 checks, frozen and equivalence among them, and
wrote the trial's rows to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dtu_top_metal_trial: 31 passed; not applicable: rebuilt, faults, record
