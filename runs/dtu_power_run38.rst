.. ----------------------------------------------------------------------
.. dtu_power_run38.rst
.. Where run 38's sign-off power goes
.. ----------------------------------------------------------------------

=====================================
Power Split, Run 38
=====================================

1. Source
=========

The figures are run 38's sign-off power (release 1.2) at the typical
corner, on the bench's ``workload`` run of 156.25 us with the activity of
the final netlist. A slice draws 19.98 mW and the top 88.76 mW, of which
79.93 mW are the four slices at their own run's figure.
``scripts/power_split.py`` reads one level's sign-off folder (report,
instance power table, activity and final netlist) and splits it. Its full
outputs are ``runs/dtu_power_run38_slice.txt`` and
``runs/dtu_power_run38_top.txt``, and ``make power-split`` writes them again
from ``build/signoff``.

Clock tree cells are found by walking each clock port through buffers and
clock gates to the flop, macro and slice clock pins. Every cell so reached
is clock tree, whatever its name. A cell named for no unit (23,899
``_N_`` cells in a slice, 12,046 at the top, with the hold and repair
buffers) takes its unit from its output cone. The cells below it are
resolved first, and a cell whose cone reaches several units takes the unit
most of its own loads have. A cell whose output cone reaches no unit (a
port, a slice pin) takes the unit of its drivers. The rules assigned the
cells as listed below.

================================================= ========= =========
Rule                                              dtu_slice dtu_top
================================================= ========= =========
Output cone reaches one unit                      27,716    13,945
Output cone reaches several, loads vote           819       853
Input cone                                        8         90
Neither cone reaches a unit (left unassigned)     0         156
================================================= ========= =========

Idle power is estimated from a straight-line fit of every flop's power on
its clock edges and Q transitions. An sg13g2_sdfrbpq_1 costs 0.038 pJ a
clock edge and 0.070 pJ a Q transition in the slice (0.041 and 0.079 pJ at
the top). A register that never changes and is clocked every cycle draws
4.9 uW a bit (``threshold`` in the slice), which agrees with the fit. The
idle power of a flop is its fitted clock energy times the clock edges
after which its Q did not change.

2. Slice
========

The slice's power by kind is listed below. Clock tree and clock gates add
up to the report's clock figure (5.87 mW), registers to its sequential
figure and logic with hold and repair buffers to its combinational figure.

================ ======= ======== ========= ======== ====== ======
Kind             Cells   Internal Switching Leakage  Total  Share
                         (mW)     (mW)      (mW)     (mW)
================ ======= ======== ========= ======== ====== ======
Registers        3,881   7.209    0.619     0.0027   7.831  39.2%
Logic            23,899  1.373    2.225     0.0028   3.602  18.0%
Clock tree       1,017   3.344    2.483     0.0009   5.827  29.2%
Clock gates      12      0.033    0.010     0.0000   0.043  0.2%
Hold buffers     249     0.043    0.014     0.0001   0.057  0.3%
Repair buffers   4,395   0.321    1.073     0.0006   1.394  7.0%
SRAM macros      2       1.225    0.002     0.0008   1.227  6.1%
Spares and ties  739     0.000    0.000     0.0001   0.000  0.0%
================ ======= ======== ========= ======== ====== ======

Registers and logic are split by unit below. The unit ``dtu_slice`` is the
slice's own input registers (``model_data``, ``sample_data``,
``threshold``, ``model_address`` and the strobes).

=============== ===== ====== ========= ====== ====== ======
Unit            Flops Logic  Registers Logic  Total  Share
                      cells  (mW)      (mW)   (mW)
=============== ===== ====== ========= ====== ====== ======
u_interpolator  738   6,255  1.381     1.117  2.498  12.5%
u_filter        806   5,098  1.672     0.722  2.393  12.0%
u_control       1,334 4,558  1.806     0.329  2.135  10.7%
u_fft           345   4,109  1.020     0.753  1.774  8.9%
u_rotator       220   2,511  0.892     0.604  1.496  7.5%
u_requantizer   72    230    0.382     0.025  0.407  2.0%
dtu_slice       67    0      0.388     0.000  0.388  1.9%
u_buffer        267   1,079  0.137     0.051  0.188  0.9%
u_writer        32    59     0.152     0.001  0.153  0.8%
=============== ===== ====== ========= ====== ====== ======

3. Top
======

The top's own cells draw 8.83 mW. Its power by kind is listed below.

================ ======= ======== ========= ======== ====== ======
Kind             Cells   Internal Switching Leakage  Total  Share
                         (mW)     (mW)      (mW)     (mW)
================ ======= ======== ========= ======== ====== ======
Slices           4       --       --        --       79.926 90.0%
Registers        2,917   3.347    0.162     0.0020   3.511  4.0%
Logic            12,046  0.172    0.353     0.0014   0.527  0.6%
Clock tree       1,094   2.149    1.630     0.0008   3.779  4.3%
Clock gates      35      0.051    0.001     0.0000   0.052  0.1%
Hold buffers     576     0.008    0.003     0.0002   0.011  0.0%
Repair buffers   2,422   0.050    0.182     0.0004   0.233  0.3%
SRAM macros      2       0.720    0.000     0.0008   0.721  0.8%
Spares and ties  2,311   0.000    0.000     0.0001   0.000  0.0%
================ ======= ======== ========= ======== ====== ======

The top's registers and logic are split by unit below.

==================== ===== ====== ========= ====== ====== ======
Unit                 Flops Logic  Registers Logic  Total  Share
                           cells  (mW)      (mW)   (mW)
==================== ===== ====== ========= ====== ====== ======
u_model_evaluator    677   9,306  1.017     0.460  1.478  1.7%
u_output_merge       742   1,050  0.842     0.053  0.895  1.0%
u_status_counters    135   360    0.686     0.000  0.687  0.8%
u_model_broadcast    111   654    0.546     0.001  0.548  0.6%
u_model_table        298   231    0.200     0.008  0.209  0.2%
u_status_crossing    530   2      0.094     0.000  0.094  0.1%
u_control_crossing   222   11     0.049     0.001  0.050  0.1%
u_register_file      195   430    0.047     0.002  0.049  0.1%
Resets               7     2      0.028     0.000  0.028  0.0%
==================== ===== ====== ========= ====== ====== ======

4. Clock Gates
==============

The slice's clock gates and its ungated root are listed below. The clocked
share is the gated clock's transition density over the clock's, which
equals the enable pin's duty for every gate. Flops are counted behind each
gate through its buffers, and the buffers' power includes the switching
power of the clock nets that they drive.

============================== ================================= ======= ===== ====== ====== ====== =======
Clock                          Enable (RTL)                      Clocked Flops Flops  Idle   Buffer Buffer
                                                                               (mW)   (mW)   cells  (mW)
============================== ================================= ======= ===== ====== ====== ====== =======
clk_dsp, ungated               --                                100%    354   1.955  1.438  149    2.733
u_control.u_state_gate         model_commit | advance            27.1%   576   1.255  0.397  136    0.568
u_filter.u_pipeline_gate       \|stage_valid[3:0]                37.0%   317   1.002  0.322  67     0.399
u_interpolator.u_pipeline_gate \|stage_valid[6:0]                60.6%   172   0.906  0.275  65     0.571
u_rotator.u_pipeline_gate      frame_lead, lookup, sample,       60.6%   203   0.785  0.441  52     0.472
                               multiply or product valid
u_fft.u_value_gate             write_valid | even_input          43.8%   256   0.626  0.448  51     0.410
u_filter.u_history_gate        sample_accept                     20.2%   464   0.534  0.363  88     0.303
u_fft.u_butterfly_gate         butterfly_active                  40.4%   73    0.297  0.061  23     0.143
u_control.u_shadow_gate        model_write                       3.8%    576   0.179  0.099  133    0.079
u_interpolator.u_window_gate   window_shift                      3.4%    512   0.167  0.043  98     0.060
u_buffer.u_capture_gate        read_returning                    3.4%    128   0.044  0.011  59     0.031
u_buffer.u_data_gate           write_load                        3.4%    128   0.041  0.010  57     0.029
u_control.u_snapshot_gate      snapshot_strobe                   3.4%    122   0.041  0.011  39     0.030
============================== ================================= ======= ===== ====== ====== ====== =======

Of the 149 buffers of the slice's ungated root, 105 (1.803 mW) reach
flops only, 27 (0.576 mW) reach clock gates only and the rest feed the two
banks with some flops. The root's buffers include the 18 latency
balancing buffers (0.461 mW).

The top's gates are listed below. The sixteen entry gates of the output
merge and the eight control gates of the register file are summed.

================================== =============================== ======= ===== ====== ====== ====== =======
Clock                              Enable (RTL)                    Clocked Flops Flops  Idle   Buffer Buffer
                                                                                        (mW)   cells  (mW)
================================== =============================== ======= ===== ====== ====== ====== =======
clk_dsp, ungated                   --                              100%    468   2.476  2.274  215    3.179
clk_reg, ungated                   --                              100%    50    0.046  0.038  52     0.113
u_model_evaluator.u_datapath_gate  start | busy                    13.4%   598   0.535  0.329  133    0.287
u_output_merge.u_merge_gate        frame_valid[0]                  3.4%    128   0.052  0.011  47     0.025
u_output_merge.g_entry[0..15]      push & (write_pointer == i)     0.8%    512   0.229  0.011  240    0.034
u_status_crossing.u_source_gate    source_start                    2.8%    262   0.039  0.035  106    0.042
u_status_crossing.u_target_gate    target_load | ~target_rst_n     17.1%   262   0.039  0.036  93     0.038
u_model_table.g_bank[0].u_capture  bank_reading[0]                 3.9%    64    0.025  0.009  29     0.016
u_model_table.g_bank[1].u_capture  bank_reading[1]                 3.6%    64    0.022  0.008  29     0.015
u_control_crossing.u_target_gate   target_load | ~target_rst_n     3.3%    108   0.018  0.018  29     0.016
u_control_crossing.u_source_gate   source_start                    16.5%   108   0.015  0.014  23     0.011
u_register_file.u_access_gate      seen                            9.1%    45    0.005  0.003  13     0.003
u_model_table.u_result_gate        in_flight[2] & ~held_write      0.0%    64    0.004  0.000  19     0.000
u_model_table.u_command_gate       new_command                     0.2%    76    0.002  0.001  23     0.001
u_register_file.g_control_gate     write_select[i] | ~rst_n        <1.8%   108   0.003  0.001  43     0.002
================================== =============================== ======= ===== ====== ====== ====== =======

Of the top's 215 root buffers on clk_dsp, 143 (2.131 mW) reach flops
only. The others feed the gates, the two banks and the slices' clock pins.

5. Register Groups
==================

The largest register groups of each level are listed below. A group is a
register's name without its bit index. The change rate is the share of
clocked cycles in which a bit's Q changes, averaged over the bits, which
is twice the Q density over the clock pin's density. The idle share
bounds the cycles in which no bit of the word changed from above (one
minus the busiest bit's change rate). The clock column gives the gate by
the last word of its name.

================================ ==== ===== ========== ======= ====== ====== ======
Slice group                      Bits Power Clock      Clocked Change Word   Idle
                                      (mW)                     rate   idle   (mW)
================================ ==== ===== ========== ======= ====== ====== ======
u_control.phase_rate             256  0.593 state      27.1%   0.507  35.4%  0.157
u_control.phase                  256  0.579 state      27.1%   0.492  48.9%  0.162
u_filter.history                 384  0.394 history    20.2%   0.082  91.1%  0.326
u_fft.value_re                   128  0.315 value      43.8%   0.127  84.1%  0.224
u_fft.value_im                   128  0.310 value      43.8%   0.127  83.9%  0.224
u_rotator.phase                  80   0.215 rotator    60.6%   0.028  95.2%  0.215
u_filter.product_q               61   0.185 filter     37.0%   0.399  58.0%  0.062
u_filter.product_i               61   0.185 filter     37.0%   0.401  57.0%  0.062
model_data                       32   0.178 ungated    100%    0.054  94.0%  0.139
u_requantizer.frame_data         32   0.173 ungated    100%    0.034  96.3%  0.142
u_interpolator.stage_index       27   0.169 ungated    100%    0.242  46.2%  0.094
u_requantizer.assembly           32   0.167 ungated    100%    0.127  87.2%  0.128
u_interpolator.window            512  0.167 window     3.4%    0.454  46.7%  0.043
================================ ==== ===== ========== ======= ====== ====== ======

================================ ==== ===== ========== ======= ====== ====== ======
Top group                        Bits Power Clock      Clocked Change Word   Idle
                                      (mW)                     rate   idle   (mW)
================================ ==== ===== ========== ======= ====== ====== ======
u_output_merge.g_entry[*].word   512  0.229 entry      0.8%    0.473  40.1%  0.011
u_model_evaluator.mdl_wdata      32   0.225 ungated    100%    0.054  94.0%  0.175
u_output_merge.pkt_data          32   0.197 ungated    100%    0.082  91.3%  0.143
u_status_counters (four counts)  128  0.649 ungated    100%    0.000  96.6%  0.624
u_output_merge.drop_count        32   0.166 ungated    100%    0.000  100%   0.156
u_model_broadcast (three words)  96   0.476 ungated    100%    0.001  96.6%  0.468
u_model_table.bank_address       18   0.086 ungated    100%    0.020  96.0%  0.086
u_output_merge.read_select       16   0.082 ungated    100%    0.017  98.3%  0.077
================================ ==== ===== ========== ======= ====== ====== ======

The four status counts are ``frame_count``, ``saturation_count``,
``strobe_error_count`` and ``zero_frame_count``, and the three words of the
model broadcast are ``target_frame``, ``interval_count`` and
``next_frame``. Their word idle share is that of the least idle of them.

6. SRAM Banks
=============

The workload gives 4.038 M frames/s at each slice (``frame_valid`` rising
edges), one frame in 29.7 cycles averaged over the whole run. Accesses are
the cycles with A_MEN high, and writes the cycles with A_WEN high, which is
never high without A_MEN. Every bank's A_CLK runs every cycle. The banks
are listed below.

===================================== ====== ====== ====== ====== ====== ====== =========
Macro                                 A_MEN  A_WEN  A_REN  Writes Reads  Power  Energy
                                      duty   duty   duty   /frame /frame (mW)   /access
===================================== ====== ====== ====== ====== ====== ====== =========
u_buffer.g_bank[0] (slice)            0.0675 0.0337 0.9663 1.000  1.005  0.614  75.8 pJ
u_buffer.g_bank[1] (slice)            0.0675 0.0337 0.9663 1.000  1.005  0.614  75.8 pJ
u_model_table.g_bank[0] (top)         0.0403 0.0010 0.9990 0.030  1.168  0.376  77.7 pJ
u_model_table.g_bank[1] (top)         0.0366 0.0010 0.9990 0.030  1.057  0.345  78.6 pJ
===================================== ====== ====== ====== ====== ====== ====== =========

The frame writer writes both slice banks once a frame, and the
interpolator reads both once a frame and a second time on 0.5% of frames
(the delay steps down), as designed. The top's frame is one burst of
``pkt_valid``. The macro's Liberty charges 68.9 pJ a read and 80.0 pJ a
write, and 0.35 pJ for a clock edge without A_MEN while A_REN is high,
which is about 0.04 mW of each slice bank. The banks spend almost nothing
beyond their accesses.

7. Power Spent for Nothing
==========================

The three largest causes are listed below, for the whole block (four
slices and the top, 88.76 mW). Each is an estimate from the split above,
not a run of a changed design.

=== =============================================== ======== ========== =====
No. Cause                                           Per unit Block (mW) Share
                                                    (mW)
=== =============================================== ======== ========== =====
1   Slice flops and leaf buffers on ungated clk_dsp 2.76     11.1       12.5%
2   Rotation of the slice's phase banks             1.57     6.3        7.1%
3   Top flops and leaf buffers on ungated clk_dsp   4.23     4.2        4.8%
=== =============================================== ======== ========== =====

**1. Ungated slice registers.** 354 flops of each slice run on the root
clock every cycle and draw 1.955 mW, with 1.803 mW of buffers that reach
them only. Their data changes seldom. The input register ``model_data``
changes in 5.4% of cycles, ``u_requantizer.frame_data`` (loaded from
``assembly`` or cleared every cycle) in 3.4%, ``u_requantizer.assembly``
in 12.7% and ``u_interpolator.stage_index`` in 24%. The flops' idle clock
power is 1.438 mW, and the buffers' share for the same idle cycles
(73.6%) is 1.326 mW, so 2.76 mW a slice is spent on clock edges that load
the same value.

**2. Rotation of the phase banks.** ``u_control.phase`` and
``u_control.phase_rate`` (8 x 32 bits each) advance through one shared adder
by rotating one position on each of eight cycles a frame (``u_state_gate``
enabled 27.1%). The rates are constant between commits, yet half their bits
toggle on each move (0.593 mW and 0.252 mW of the gate's buffers), and each
phase word is written eight times a frame where once would do (seven
eighths of 0.579 + 0.252 mW). This is 1.57 mW a slice. An addressed bank
that reads the rate and phase through a multiplexer would avoid most of it.

**3. Ungated top registers.** 468 top flops on clk_dsp draw 2.476 mW, of
which 2.274 mW is idle clock power, with 2.131 mW of buffers that reach
them only. Ten 32-bit registers make 1.71 mW of it (1.57 mW idle). These
are the four status counts, the merge's drop count, the broadcast's three
frame words, ``mdl_wdata`` and ``pkt_data``. The counters have enables in
the RTL (``if (frame_seen)`` in the status counters) that synthesis maps
to a feedback multiplexer, not to a clock gate.

The gated flops of a slice add 2.48 mW of idle clock power below their
gates, spread over twelve gates (0.45 mW at most, under
``u_fft.u_value_gate`` and ``u_rotator.u_pipeline_gate``). The latency
balancing buffers draw 0.461 mW a slice and 0.644 mW at the top. They are
the cost of the clock latency budget and are not counted above.

8. Checks and Limits
====================

``scripts/power_split.py --self-test`` builds a small design with a clock
gate, a bank and unnamed logic, checks its split, and then checks that each
of six damaged copies fails (a row with a field missing, parts that do not
add up, a netlist without the gate, an activity without the gated clock,
an unreadable activity line and a report whose power is not the table's).
It passes, and every damaged copy is rejected. On run 38's slice, a
netlist with ``u_filter.u_history_gate`` removed and a table with one
power replaced by text both failed.

.. code-block:: text

   POWER SPLIT FAIL: instance u_filter.u_history_gate.u_cell draws power but is not in the netlist
   POWER SPLIT FAIL: .../power/instances.tsv:5000: a power is not a number

Each level's table is checked against its report's total (and at the top
against the macro figure less the top's banks, 79.93 mW for the slices).
Every register and clock gate must be reached from a clock port, and every
pin read must have an activity.

Note the following limits. The STA weighs the macros' conditional power by
each pin's duty as if the pins were independent, so the bank figures carry
that approximation. The word idle share is a bound, because the activity
file has no joint statistics. The idle power and the savings of Section 7
come from the fitted flop energy and a proportional share of the leaf
buffers. No changed design was simulated, and the fast and slow corners
were not looked at.
