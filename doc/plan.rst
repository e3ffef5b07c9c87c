.. ----------------------------------------------------------------------
.. plan.rst
.. Meiktila-DTU block specification
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Block Specification
=====================================

1. Design
=========

Meiktila-DTU is the station delay and fringe-tracking channelizer of a
radio-telescope backend. It takes four complex sample streams, one for each
IF (two bands by two polarizations), splits each into eight subchannels,
delays each stream by a model delay of up to about 77 us, removes the
geometric phase per subchannel, and requantizes to 2 bits for the
packetizer. The block is built as four identical hardened slices
(``dtu_slice``, instances ``u_slice0`` to ``u_slice3``) under a top level
(``dtu_top``) that holds the delay-model table and evaluator, the output
merge and the host register file.

The block is closed on IHP SG13G2 at 120 MHz at the slow corner (1.08 V,
125 C). It holds ten RM_IHPSG13_1P_512x64_c2_bm_bist macros: two in each
slice as the coarse-delay frame buffer and two at the top as the
delay-model table. The withdrawn 1024x64 macro is not used, and every
latency seen at the ports is the pre-release latency of Section 7.

2. Clocks, Modes and Resets
===========================

The clocks are listed below.

=========== ========= =============================================
Clock       Period    Use
=========== ========= =============================================
``clk_dsp`` 8.333 ns  Sample path, slices, model evaluator, merge
``clk_reg`` 50 ns     Host register port, asynchronous to clk_dsp
=========== ========= =============================================

Mode ``func`` runs both clocks at these periods. Mode ``shift`` shifts the
scan chains at 20 MHz on both clocks with ``scan_en`` and ``scan_mode``
high. Setup uncertainty is 250 ps and hold uncertainty 50 ps on both clocks,
and sign-off adds 5% OCV.

2.1 Cycle convention
--------------------

Edges of ``clk_dsp`` are numbered. Cycle *c* is the time between edge *c*
and edge *c+1*. A signal "in cycle *c*" is the output of a register loaded
at edge *c*, or an input that the block samples at edge *c+1*. A sample is
*accepted at edge e* when ``smp_valid`` is sampled high at edge *e* and the
strobe rules of Section 3.1 let it in. Here *t_n* is the edge that accepts
the sixth sample of input frame *n*.

2.2 Resets
----------

Both resets are active low with asynchronous assertion. Each is
synchronized inside the block by a two-flop reset synchronizer on its own
clock.

``rst_dsp_n`` alone resets the ``clk_dsp`` registers: slices, frame
buffer state, model evaluator, output merge and FIFO, status counters and
the ``clk_dsp`` copy of MODEL_ENABLE, INTERVAL_FRAMES, ACTIVE_RECORD and
THRESHOLD. The frame buffers keep
their contents but are never read as valid data (Section 3.4). The
delay-model table keeps its rows, and the row command's ``clk_dsp`` state
(its copy of TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and TABLE_CMD,
TABLE_DONE_TAG and the read result) is cleared by ``rst_reg_n`` only
(Section 4.3). The model evaluator, the table's command logic and the
``clk_dsp`` side of the control crossing take the DSP reset at the second
or third ``clk_dsp`` edge after ``rst_dsp_n`` falls, and the table's
command logic and the crossing's copy of the row command registers take
the host reset likewise after ``rst_reg_n`` falls. The
registers in front of the table's macro inputs have no asynchronous reset
and load only from registers of that logic, so a reset never changes a
macro input inside a cycle, and a row write at the macro happens whole or
not at all. A row write in flight at the fall of either reset reaches its
macro by the fourth ``clk_dsp`` edge after the fall or not at all.

While ``rst_dsp_n`` is low, ``pkt_valid`` is low, samples and epoch
strobes are ignored, and the register port sees no request. The fall
clears the port's ready state directly, and only the release passes
through a synchronizer. Whether a ``clk_reg`` edge sees a request is
decided by one register, so a fall close to that edge either lets the
access start or holds it off, and an access that the port saw completes
with its ``reg_ack``.

Let *r* be the first ``clk_dsp`` edge after ``rst_dsp_n`` rises and *s*
the first ``clk_reg`` edge after it. The first sample that can be
accepted is at edge *r + 4*, and it is sample 0 of input frame 0. All four
slices, the evaluator and the table's command logic leave reset on the
same edge, *r + 3*. After the release the ``clk_reg`` side sends the
whole control register set to ``clk_dsp`` again, in a transfer that starts
after the release, and the ``clk_dsp`` copy loads it at edge *r + 26* at
the latest. Until then MODEL_ENABLE is 0 at ``clk_dsp``, so an epoch
starts no evaluation. A row command that the reset dropped is posted again
at once and completes at ``clk_dsp`` by edge *r + 8*, ahead of the port. A
TAG change that had not reached ``clk_dsp`` at the fall arrives with that
transfer, and its command completes by edge *r + 31*, or later if an
evaluation that starts at once locks the command's bank (Section 4.3).
The port is ready once the ``clk_reg`` side has seen the acknowledge of
that transfer and has loaded a status snapshot sampled after the release.
It sees a request at edge *s + 7* or *s + 8*.

``rst_reg_n`` alone resets every ``clk_reg`` register: the control
registers return to their reset values and the port drops any access in
progress without an acknowledge. The ``clk_dsp`` logic keeps running, and
the reset values of the control registers reach ``clk_dsp`` in the first
transfer after the release. The ``clk_dsp`` state of the row command is
cleared with the host's TAG, so no row command is posted, and the status
crossing loads no snapshot sampled before the release. The first
``clk_reg`` edge after ``rst_reg_n`` rises is *r'*. The port is ready, by
the same rule as after ``rst_dsp_n``, and sees a request at edge *r' + 7*
or *r' + 8*.

These figures hold for any phase of the two clocks, with the other reset
high or released earlier. Each synchronizer that resolves one edge late
adds one edge of its clock.

As a rule of use, ``rst_dsp_n`` and ``rst_reg_n`` must each be held low
for at least 200 ns (four ``clk_reg`` periods, 24 ``clk_dsp`` periods),
alone or together, and both clocks must run while either is low. This
covers the reset synchronizers, the two-stage reset distribution to the
slices, the two-flop synchronizers that take the host reset to the table's
``clk_dsp`` logic and the end of the DSP reset to the ``clk_reg`` side,
and the handshakes of the register crossings. A shorter reset, or one
during which a clock stops, is outside this specification.

In ``scan_mode`` every internal reset is driven from its reset port and the
synchronizers and the distribution pipeline are bypassed, so shifting never
resets a slice. A release of ``rst_dsp_n`` with ``scan_mode`` high
therefore takes effect at once, and the first sample can be accepted at
edge *r*. If ``scan_mode`` falls before edge *r + 1*, the synchronizers
assert the internal reset again and the first sample is accepted at edge
*r + 4*, as after a release in functional mode.

3. Slice
========

A slice takes one complex stream of 8-bit I and 8-bit Q, one sample every
third ``clk_dsp`` cycle (40 Msps). Six accepted samples make one input
frame, and one output frame of eight subchannels is produced for each input
frame. Every unit of the slice is scheduled on the frame and shares its
arithmetic over the frame's cycles. All arithmetic below is two's
complement. ``x >>> k`` is an arithmetic shift right (floor division by
2^k), and ``satN(x)`` clamps *x* to the range of an N-bit signed number.

3.1 Sample input
----------------

Samples are ``smp_data[16s+15:16s]`` for slice *s*, with I in the high byte.
All slices share ``smp_valid``. A strobe is accepted when at least three
edges have passed since the previous accepted strobe (edge *e* after an
accepted edge *e'* needs *e - e' >= 3*). A strobe that comes earlier is
ignored and raises ``sts_strobe_error`` for one cycle. Gaps are allowed and
stretch the frame, so input frames are at least 18 cycles apart. Samples
are numbered from 0 after reset, and input frame *n* is samples 6n to
6n+5. A sample with a negative index is zero.

3.2 Polyphase filter bank
-------------------------

The filter has 8 branches of TAPS taps (parameter ``TAPS`` of
``dtu_slice``, 3 to 6). The coefficients h[j], j = 0 .. 8*TAPS-1, are
16-bit signed values in the generated package ``pfb_coefficients_pkg``
(generator ``scripts/gen_pfb_coefficients.py``). For input frame *n* let
e = 6n + 5 and w[j] = x[e - j]. For branch b = 0 .. 7 and each of I and Q
separately::

    v[b] = sat12((sum over k of h[8k + b] * w[8k + b] + 128) >>> 8)

The branch outputs are reordered into the FFT input u[c] = v[(e - c) mod 8],
which applies the 4/3-oversampling phase correction of a hop of 6 samples.

3.3 FFT
-------

An 8-point radix-2 decimation-in-time FFT with X[k] = sum of u[c] W^(ck),
W = exp(-2 pi i / 8). Let a[i] = u[bitrev3(i)]. For stages m = 2, 4, 8, for
each group start g and j = 0 .. m/2 - 1::

    t = tw(m, j, a[g + j + m/2])
    a[g + j + m/2] = a[g + j] - t
    a[g + j]       = a[g + j] + t

No rounding is applied between stages. The twiddle product tw of
z = x + iy is exact for W^0 (z) and W^2 (y - ix). For the other two::

    W^1:  re = ((x + y) * 181) >>> 8     im = ((y - x) * 181) >>> 8
    W^3:  re = ((y - x) * 181) >>> 8     im = ((-x - y) * 181) >>> 8

where W^1 and W^3 are the stage-8 twiddles for j = 1 and j = 3, W^2 is
the stage-4 twiddle for j = 1 and the stage-8 twiddle for j = 2. The
output is subchannel k = 0 .. 7 with I = sat8((Re a[k] + 16) >>> 5) and
Q = sat8((Im a[k] + 16) >>> 5). A frame in which any filter or FFT output
saturated raises ``sts_saturation`` for one cycle.

3.4 Frame buffer
----------------

The 16-bit subchannel sample is {I, Q}. Input frame *n* is written to
address n mod 512 of both banks in one cycle. Bank 0 holds subchannels 0
to 3 and bank 1 subchannels 4 to 7, subchannel k at bits
[16(k mod 4)+15 : 16(k mod 4)].

The banks are single-port macros. Each input frame has one write slot and
each output frame has two read slots, at fixed cycles of their frames
(Section 6). When the write slot falls on a read slot, the read goes first
and the write is made in the first cycle after the read slots. A read of
frame *f* returns zero samples unless frame *f* has been written since the
last reset, before the read cycle, and is not older than 511 frames than the
newest frame written. So the output never depends on old or uninitialized
memory.

3.5 Delay and phase state
-------------------------

The slice keeps a delay accumulator, its rate, eight phase accumulators and
eight phase rates, each with a shadow register that the top writes over
``mdl_`` (Section 5.2). The formats are listed below.

============ ====== ================================================
Register     Bits   Format
============ ====== ================================================
delay        32     unsigned, [31:23] integer frames D, [22:0] fraction mu
delay_rate   32     signed, units of 2^-23 frames per frame
phase[k]     32     unsigned, turns x 2^32
phase_rate   32     signed, turns x 2^32 per frame
============ ====== ================================================

The delay is held within [0, 509 x 2^23 - 1], so D runs from 0 to 508.
At each frame's snapshot (Section 3.6) the delay becomes
clamp(delay + delay_rate) in 33-bit arithmetic and each phase becomes
(phase + phase_rate) mod 2^32. A value loaded from a shadow is clamped to
the same range. After reset every register and shadow is zero.

A ``mdl_commit`` loads the delay, delay_rate and all sixteen phase
registers from their shadows on one edge. With ``mdl_commit`` high in cycle
C at the slice port (Section 6), the accumulators hold the loaded values in
cycle C + 2, and the snapshot at edge C + 3 copies them. The accumulators
advance from them at that snapshot.

3.6 Frame snapshot and window
-----------------------------

Output frame *n* is computed from the input frames around n - D - mu. At
the snapshot of frame *n* (edge *t_n + 70*) the slice copies D, the 12-bit
fraction m = delay[22:11] and the top 10 bits of each phase into registers
that travel with the frame, and the accumulators then advance.

The interpolator keeps a window of the four newest frames read, hi - 3 to
hi, and a count of how many of them are valid (0 to 4). For output frame n
the wanted newest frame is T = n - D + 1 and the step is T - hi.

========== ================================= ==========================
Step       Reads (slot 1, slot 2)            Window after the reads
========== ================================= ==========================
0          none                              unchanged
1          T                                 hi = T, count + 1 (max 4)
2          T - 1, T                          hi = T, count + 2 (max 4)
other      T - 1, T                          hi = T, count = 2
========== ================================= ==========================

After reset the count is 0 and hi is -1, so the first frame is the "other"
case. An output frame whose window count is below 4 after its reads is
emitted with zero samples and raises ``sts_zero_frame`` for one cycle. A
commit that moves D by more than one frame therefore zeroes exactly two
output frames. With D = 0 the newest window frame is the next input frame,
which must be written before slot 1 (Section 6), or it is read as zero.

3.7 Fractional delay
--------------------

For each subchannel and each of I and Q, with a = frame hi - 3,
b = hi - 2, c = hi - 1, d = hi (8-bit values, zero for an invalid read)::

    K1 = 6b - 2d - 3c - a
    K2 = 3d + 3b - 6c
    K3 = a - d + 3c - 3b
    h2 = K2 + ((K3 * m) >>> 12)
    h1 = K1 + ((h2 * m) >>> 12)
    h0 = 6c + ((h1 * m) >>> 12)
    y  = sat10((h0 * 683 + 2048) >>> 12)

This is the cubic Lagrange interpolator through the four frames evaluated
at frame c - mu, in Horner form, scaled by 6 and brought back by 683/4096.

The two saturation branches of sat10 (``saturate10`` in
``farrow_interpolator``, for y above 511 and below -512) are logic that
no input reaches. The magnitudes of the four weights sum to at most
1.25, so 8-bit frame values keep y within -160 to 160. Both branches
stay in the RTL, which is frozen, and they match the model, which
applies the same clamp. No bench run covers them (Meiktila-DTU
Simulation Checks, Section 5).

3.8 Phase rotation and requantization
-------------------------------------

With p the 10-bit phase of subchannel k for the frame, the sine table is
S[q] = round(511 sin(2 pi q / 1024)) for q = 0 .. 1023 and the cosine
C[q] = S[(q + 256) mod 1024], generated into ``sincos_table_pkg`` by
``scripts/gen_sincos_table.py`` (quarter wave, 257 entries). The rotated
sample is y x exp(-2 pi i p / 1024)::

    rI = (yI * C[p] + yQ * S[p] + 256) >>> 9
    rQ = (yQ * C[p] - yI * S[p] + 256) >>> 9

Each of rI and rQ is requantized against the threshold T = ``cfg_threshold``
(10-bit unsigned) to the code 0 (r < -T), 1 (-T <= r < 0), 2 (0 <= r < T)
or 3 (r >= T). A zero sample therefore gives code 2. The threshold may
change in any cycle, and each code of a frame formed while it changes may
use either the old or the new value.

3.9 Slice output
----------------

``frame_data`` carries the I code of subchannel k at bits [4k+3:4k+2] and
the Q code at [4k+1:4k]. ``frame_valid`` is high for one cycle, in cycle
*t_n + 106*, and ``frame_data`` is valid in that cycle and zero otherwise.

3.10 Frame flags and epoch
--------------------------

``sts_frame_start`` is high for one cycle, in cycle *t_n + 65*, for every
output frame. The top times each commit from slice 0's flag (Section 4.4).

The top passes the epoch strobe to the slices as ``mdl_epoch``. Frame 0 of
the model time line is the first input frame whose first sample is
accepted after the edge at which ``epoch_strobe`` is sampled high at the
top port. The epoch offset is the number of samples accepted after that
edge and before frame 0's first sample (0 to 5). When frame 0's first
sample is accepted at edge *a*, ``sts_epoch_valid`` is high for one cycle,
in cycle *a + 2*, with ``sts_epoch_offset`` valid from then on, and
``sts_frame_zero`` is high with frame 0's ``sts_frame_start``. A later
epoch strobe starts the time line again. An ``epoch_strobe`` held high for
more than one cycle is an epoch at each edge that samples it high. The
epoch never realigns frames.

4. Top
======

4.1 Register file
-----------------

The register file follows the scheme of *Code-Generierung aus
SysML-Konnektoren mit gemischten Hardware/Software-Endpunkten*, Section
3.1.9 (Register File Design): control registers are written only by the
host and status registers only by hardware, so no register has two
writers. The registers are listed in the interface document.

A host access is a level request. The host drives ``reg_req`` high with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it
samples ``reg_ack`` high. The port *sees* the request at the first
``clk_reg`` edge at which ``reg_req`` is high, the port is idle, and the
port is ready (Section 2.2). Call that edge 0. A write takes effect at edge
1. ``reg_ack`` is high in cycle 2 only, with ``reg_rdata`` valid in that
cycle and zero otherwise, so the host samples both at edge 3. The port is
idle again from edge 4. A request that the host still holds at edge 3,
where it samples ``reg_ack``, ends the access, and a request high at edge
4 is a new access. Back-to-back accesses therefore take four ``clk_reg``
cycles. An access, once seen, completes with its ``reg_ack`` in cycle 2
whether or not the host still holds ``reg_req``. The latency is the same
for every address.

``reg_rdata`` is zero with the ``reg_ack`` of a write.

4.2 Crossings
-------------

The eight control registers (MODEL_ENABLE, INTERVAL_FRAMES,
ACTIVE_RECORD, THRESHOLD, TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and
TABLE_CMD) reach ``clk_dsp`` as one set, by a four-phase request and
acknowledge handshake through two-flop synchronizers, and the ``clk_dsp``
copy follows the host's values continuously, one transfer after another.
Every transfer carries all eight, so the order of host writes to
different control registers is kept, and a row command that the host sees
complete has every control write made before it in force at ``clk_dsp``.
``rst_dsp_n`` clears the ``clk_dsp`` copy of the first four. The copy of
the row command registers is cleared only by ``rst_reg_n`` (Section 4.3).
The status registers reach ``clk_reg`` the same way as one snapshot, so
fields in one snapshot are consistent. The far side of a
crossing loads nothing during its reset and no transfer that started
before it, and a source reset never changes a snapshot while the far side
may be loading it.

At the rated clocks each crossing starts a transfer every six ``clk_reg``
cycles, whatever the phase of the two clocks. A transfer takes the set as
its source holds it at the start and loads it two to three cycles of the
far side's clock later. The worst cases are listed below, with
``clk_reg`` edges numbered as in Section 4.1.

======================= ============================= ==================================================
Figure                  Worst case                    Counted
======================= ============================= ==================================================
Control write in force  6.5 ``clk_reg`` cycles        from edge 1 of the write to the ``clk_dsp`` edge
                        (325 ns)                      that loads the ``clk_dsp`` copy
Status snapshot age     6.67 ``clk_reg`` cycles       from the ``clk_dsp`` edge that samples the status
                        (333 ns)                      registers to edge 0 of the read that returns it
======================= ============================= ==================================================

A control value that another write replaces less than six ``clk_reg``
cycles after edge 1 of its own write may never reach ``clk_dsp``.

4.3 Delay-model table
---------------------

The table has 1024 rows of 64 bits in two banks. Row bit 9 selects the
bank, so bank 0 holds rows 0 to 511. A record of 32 rows starts at row
32r, r = 0 .. 31. The host reaches the table through TABLE_ADDR,
TABLE_WDATA_LO, TABLE_WDATA_HI and TABLE_CMD. Writing TABLE_CMD with its
TAG bit changed posts one row write (WRITE = 1) or read (WRITE = 0), which
is carried out in ``clk_dsp`` with a whole 64-bit row. Completion shows as
TABLE_DONE_TAG equal to TAG, with TABLE_RDATA_LO and TABLE_RDATA_HI holding
a read's row in the same status snapshot. The host must wait for completion
before it posts the next command.

A reset of one domain leaves the two halves of this handshake consistent,
as listed below.

============== ================================ ================================= ==================================
Reset          TAG                              TABLE_DONE_TAG                    Command in flight
============== ================================ ================================= ==================================
``rst_dsp_n``  kept by the host and at          kept                              dropped, then posted again after
alone          ``clk_dsp``                                                        the release with the arguments
                                                                                  the host keeps, and only then
                                                                                  shown complete
``rst_reg_n``  0 at ``clk_reg`` and at          0 at ``clk_dsp``, and 0 in the    dropped. A row write that
alone          ``clk_dsp``                      host's status copy                reached its macro stays written
Both           0                                0                                 dropped
============== ================================ ================================= ==================================

No row command is carried out that the host did not post. A row write
reaches its macro whole or not at all.

The host must also keep TABLE_ADDR, TABLE_WDATA_LO and TABLE_WDATA_HI
unchanged until the command shows complete, so it polls for completion
before it writes the next row's TABLE_ADDR. A TABLE_ADDR write soon after
the post can reach ``clk_dsp`` in the same transfer as the TAG change
(Section 4.2) and move the posted command to the new row.

The evaluator reads only the record named by ACTIVE_RECORD, which it
samples once at the start of each evaluation. The host publishes a record
by writing ACTIVE_RECORD after the last row write of the record shows
complete, and writes only to records that are not published. The wait is
needed because a commit can start an evaluation between a row write's post
and its write at the macro. In addition, the bank that holds the
record being evaluated is locked from the first read of the evaluation to
its last, and a host command to that bank waits until the lock ends. When
the evaluator and a host command need one bank on the same cycle, the
evaluator goes first. So every interval uses a record that is wholly old or
wholly new.

The table is neither cleared by reset nor defined at power-up. The host
must write every row that the evaluator reads (rows 0 to 2 and 8 to 23 of
the record) before it publishes the record.

The record layout is listed below (rows relative to 32r).

======== =============== ===================================================
Row      Bits            Field
======== =============== ===================================================
0        [63:0]          c0, delay at u = 0, signed, 2^-32 frames
1        [31:0]          c1, delay rate, signed, 2^-32 frames per frame
1        [63:32]         c2, delay acceleration, signed, 2^-64 frames/frame^2
2        [31:0]          F_ref, reference frame of the record
8 + k    [31:0]          f_k of band 0 (slices 0 and 1), unsigned, 2^-16 turns per frame of delay
16 + k   [31:0]          f_k of band 1 (slices 2 and 3)
======== =============== ===================================================

4.4 Model evaluation and commit
-------------------------------

Interval i starts at model frame F_i, with F_0 = 0 and F_(i+1) = F_i + K.
K is INTERVAL_FRAMES (values below 8 act as 8) as the ``clk_dsp`` copy
holds it in the cycle in which the commit of interval i leaves the top's
register. With MODEL_ENABLE set, each epoch starts the evaluation of
interval 0 when slice 0 raises ``sts_epoch_valid``, and the commit of
interval i starts the evaluation of interval i + 1. An evaluation
computes, in 32 x 32 products and a 64-bit accumulator (all mod 2^64,
products exact)::

    u   = (F_i - F_ref) mod 2^32, signed
    P1  = c2 * u
    q   = (c1 + (P1 >>> 32)) mod 2^32, signed
    rho = (c1 + (P1 >>> 31)) mod 2^32, signed
    tau = (c0 + q * u + off * 715827883) mod 2^64, signed

where off is the epoch offset in samples and 715827883 is round(2^32 / 6),
so the delay also carries the offset between the epoch and frame 0. The
slice words are::

    delay      = clamp(tau >>> 9) to [0, 509 x 2^23 - 1]
    delay_rate = rho >>> 9
    phase[k]   = floor(f_k * (tau mod 2^48) / 2^16) mod 2^32
    phase_rate = ((f_k * rho) >>> 16) mod 2^32

with f_k of the slice's band. The evaluator writes the delay and rate to
all four slices and each band's phases and rates to its two slices over
``mdl_``, and finishes within 64 ``clk_dsp`` cycles of its start.

The top counts model frames from slice 0's ``sts_frame_start``, with
``sts_frame_zero`` marking frame 0. On the flag of frame F_i it raises
``mdl_commit``. The commit leaves the top's register in cycle *t_n + 67*
(cycle 0), is registered at the slice port in cycle *t_n + 68* (cycle 1),
and the accumulators hold the loaded values in cycle *t_n + 69* (cycle 2),
ahead of the snapshot at edge *t_n + 70*.

An evaluation always ends before its commit. Interval 0 starts at most 4
cycles after frame 0's first sample is accepted and ends 64 cycles later,
while frame 0's flag comes at least 80 cycles after that sample (five more
samples, then 65 cycles). Interval i + 1 has K frames of at least 18 cycles.
An assertion in the top checks this at every commit.

Evaluations start only at ``sts_epoch_valid`` with MODEL_ENABLE set, or at
a commit with MODEL_ENABLE set. With MODEL_ENABLE clear no evaluation
starts and the slices keep their values. An epoch during an evaluation or
between an evaluation and its commit abandons that interval and starts the
evaluation of interval 0 of the new time line. An ``epoch_strobe`` sampled
at edge *t_n + 66* or earlier abandons the commit on frame n's flag, and
one sampled later leaves it.

A clear of MODEL_ENABLE that reaches ``clk_dsp`` during an evaluation or
between an evaluation and its commit also abandons that interval, even if
MODEL_ENABLE is set again before the interval's frame. The model then
starts again at the next epoch with MODEL_ENABLE set.

4.5 Output merge
----------------

The four slices' frame words arrive in the same cycle (*t_n + 106*) and are
registered in cycle *t_n + 107*. They enter a FIFO of 16 words in slice
order, one word a cycle in cycles *t_n + 107* to *t_n + 110*, and the FIFO
head drives ``pkt_valid``, ``pkt_data`` and ``pkt_slice``. A word pushed in
cycle c can be on the port in cycle c + 1. With the FIFO empty and
``pkt_ready`` high, output frame n of slice s is on ``pkt_data`` in cycle
*t_n + 108 + s*. ``pkt_data`` and ``pkt_slice`` are zero while ``pkt_valid``
is low. If in cycle *t_n + 107* the FIFO holds more than 12 words (counted
after that cycle's transfer), the whole frame of four words is dropped and
DROP_COUNT counts it, so only whole frames reach the packetizer.

4.6 Status counters
-------------------

The counters are 32 bits and wrap. FRAME_COUNT counts slice 0's output
frames, INTERVAL_COUNT the commits since the last epoch, DROP_COUNT the
dropped frames, SATURATION_COUNT the ``sts_saturation`` pulses of all four
slices, and STROBE_ERROR_COUNT and ZERO_FRAME_COUNT
slice 0's pulses. EPOCH_OFFSET holds the last epoch offset. A pulse in
cycle c at a slice port is counted at edge c + 2.

5. Ports
========

5.1 Top ports
-------------

The top's ports, clocks and budgets are listed in the interface document.
Port budgets count from the mean clock arrival at the registers, with hold
taken at 0 ns, drivers ``sg13g2_buf_4`` and loads of 10 fF.

5.2 Slice ports
---------------

``mdl_addr`` selects the shadow written by ``mdl_write``: 0 delay, 1
delay_rate, 8 + k phase[k], 16 + k phase_rate[k]. Other addresses are
ignored. A shadow write in cycle c at the slice port is held by edge c + 2.
A commit in cycle C at the slice port loads the shadow writes of cycles up
to C - 1. The evaluator's writes end before the commit, so a commit always
loads a complete set.

6. Frame Schedule
=================

The schedule of one frame is listed below, relative to *t_n*. Units may
move work inside the slice as long as the port-visible cycles stay.

================= ===========================================================
Cycle             Event
================= ===========================================================
t_n               sixth sample of input frame n accepted
t_n + 24          write slot of input frame n (address and data at the macro)
t_n + 65          ``sts_frame_start``
t_n + 67          ``mdl_commit`` leaves the top register
t_n + 69          accumulators hold a committed value
t_n + 70          snapshot and read request of output frame n
t_n + 71, 72      read slots 1 and 2 (address at the macro)
t_n + 74, 75      window loaded from read slot 1, 2
t_n + 106         ``frame_valid`` at the slice port
t_n + 107         merge register at the top
t_n + 108 + s     output frame n of slice s on ``pkt_data`` (FIFO empty)
================= ===========================================================

With regular strobes (t_{n+1} = t_n + 18) the write slot never meets a read
slot. With D = 0, output frame n needs input frame n + 1, which is written
at t_{n+1} + 24 (up to two cycles later after a collision), so input frame
n + 1 must complete within 44 cycles of input frame n.

7. Pre-release Port Latencies
=============================

These latencies are kept exactly.

======================================= ==========================================
Event                                   Latency
======================================= ==========================================
Output frame n of slice s on pkt_data   t_n + 108 + s, pkt_ready high, FIFO empty
Content of output frame n               input frame time n - D - mu for the delay of frame n
Model interval i                        every output frame from frame F_i on, in all four slices
Register port access                    reg_ack in cycle 2 after the request is seen
======================================= ==========================================

8. Floorplan, Power and Sizes
=============================

The die is a rectangle of about 2:1. The four slices are horizontal
strips stacked from south to north (``u_slice0`` at the south) with plain
channels of at most 25 um between them. A strip of the top's own rows
along the west edge holds the sampler and scan port buffers and the
distribution of ``smp_valid``, ``scan_en`` and ``scan_mode``, and a column
on the east side holds the two table banks upright at its north end, with
their pin edges facing each other across a channel that opens to the
south, and below them the register file, the evaluator and the output
merge, with the ``mdl_`` bus along the column's west side. Data flows west to east through each strip into
the column and leaves at the east edge. No top wire crosses a slice.

Inside a slice the two banks stand side by side at R0 against the north
edge with their pin edges facing south into the logic. The filter bank
and FFT take the west part, the frame writer, capture registers and
unpack sit under the banks, and the interpolator, rotator and control take
the east part. Sampler and scan pins are on the slice's west edge and
every other pin on its east edge, facing the column.

Slices route signals on Metal1 to Metal5 with their grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The top routes signals up to
TopMetal1 and builds its grid on TopMetal1 and TopMetal2, joining each
slice from TopMetal2. TopMetal2 runs horizontally and the block is fed from
the chip's core ring at the west and east ends of its TopMetal2 straps. The
static IR-drop limit of 3% a rail is shared as 1.0% for the top's grid and
2.0% inside a slice, because the two drops add.

The sizes are derived from the placed netlists in the implementation
notes. They are listed below.

===================== ================== ====================================
Item                  Size               Basis
===================== ================== ====================================
Slice die             3072.96 x 483.84   56% utilization at TAPS = 3
Channel               at most 25 um      slice pitch rounded up to rows
West strip            30.24 um           port buffers and distribution
East column           840.00 um          outline of about 2:1, banks upright
===================== ================== ====================================

The outline at RTL freeze is derived below from the placed areas of the
first full pass (slice run 14, top run 16). Utilization counts placed
standard cells without fill, decap or taps, plus macros, over the core.

======================== ==================== ==========================================
Figure                   Value                Derivation
======================== ==================== ==========================================
Slice cells, placed      504,095 um2          32,479 cells at TAPS = 3
Slice banks              300,205 um2          two 784.48 x 191.34 um macros
Slice core               1,436,250 um2        (504,095 + 300,205) / 0.56
Slice core, snapped      3063.36 x 468.72 um  1,435,858 um2 on the site grid, 56.0%
Slice die                3072.96 x 483.84 um  core plus 4.8 um and 7.56 um margins
Slice pitch              506.52 um            slice height plus a 22.68 um channel
Top die                  3943.20 x 2003.40 um 30.24 um strip, slice, 840 um column
======================== ==================== ==========================================

After the clock tree, hold repair and routing the slice holds 537,674 um2
of cells (58.4%).

8.1 Cell Count
--------------

The cell count of a level is its number of placed standard cells without
fill, decap or tap cells. Macros are not counted. The original estimate
was 18,000 cells a slice, about 13,000 of the top's own cells and 85,000
for the block of four slices and the top. It was one figure a level,
without a breakdown by unit, and it did not count the cells that the
physical flow adds.

The corrected plan is counted from the final databases of run 22
(``make signoff`` on commit ``21bfa55``, TAPS = 3) by
``scripts/cell_kinds.tcl``. The script gives every cell exactly one kind,
from its master and from the instance name that Yosys, OpenROAD or a flow
script gives it, and it fails on a cell that fits no kind or on a total
that differs from the database's own count of placed cells. The cells of
both levels in run 22 are listed below by kind. The 57,719 fill cells of
the slice and the 69,863 of the top are not counted, and neither level
has decap or tap cells.

================================== ======================================= ======= =======
Kind                               Made by                                 Slice   Top
================================== ======================================= ======= =======
Scan flops                         synthesis and scan replacement          3,881   2,917
Clock gates                        RTL (``sg13g2_slgcp_1``)                12      35
Logic gates                        synthesis                               21,025  10,411
Inverters                          synthesis                               2,874   1,654
Tie cells at SRAM pins             ``repair_tie_fanout``                   414     414
Tie cells at resets of flops       ``repair_tie_fanout``                   0       1,696
Tie cells at other pins            ``repair_tie_fanout``                   0       3
Buffer trees of placement          timing-driven placement (``place*``)    2,817   2,006
Fanout repair                      ``repair_design`` (``fanout*``)         1,431   15
Repeaters on long wires            design and clock net repair (``wire*``) 12      115
Slew and capacitance repair        ``repair_design`` (``load_slew*``)      17      1
Timing repair                      ``repair_timing`` (``rebuffer*``)       73      1
Clock tree buffers                 clock tree synthesis (``clkbuf_*``)     989     827
Clock latency balancing            clock tree synthesis (``delaybuf_*``)   18      171
Clock buffers of the flow scripts  bank and sink buffers, clock split      4       2
Hold buffers                       hold repair (``hold*``)                 181     1,046
Port buffers                       port buffering and scan chain ends      50      255
Antenna diodes of repair           ``repair_antennas`` (``ANTENNA_*``)     15      104
Antenna diodes at slice pins       top's global-route stage                0       490
Total                                                                      33,813  22,163
================================== ======================================= ======= =======

The scan flops, clock gates, logic gates and inverters are the logic of
synthesis, 27,792 cells a slice and 15,017 at the top. Every other kind
is added by the flow, 6,021 cells a slice and 7,146 at the top. All
inverters come from synthesis, and no repair step inserted one. The
flow's own cell report counts them with the buffers (8,466 a slice).

The corrected planned size is listed below beside the original estimate.

=============== ================== =============== ==================================================
Level           Original estimate  Corrected plan  Basis, run 22
=============== ================== =============== ==================================================
Slice           18,000             33,813          27,792 logic of synthesis, 6,021 added by the flow
Top, own cells  about 13,000       22,163          15,017 logic of synthesis, 7,146 added by the flow
Block           85,000             157,415         4 x 33,813 + 22,163
Spare cells     none               1,482           325 a slice and 182 at the top (Section 8.3)
=============== ================== =============== ==================================================

In run 38 (release 1.2) ``scripts/cell_kinds.tcl`` counted 34,220
cells a slice (27,792 logic of synthesis, 325 spare cells, 249 hold
buffers, 5 balance cells, 28 antenna diodes) and 21,963 at the top
(14,998 logic of synthesis, 182 spare cells, 16 revision ties, 576 hold
buffers, 27 branch and balance cells), 158,843 for the block. The top's
fix stage removed 23 buffers of placement from the evaluator's adders,
and the top holds 24 cells fewer than in run 36.

The top's clock tree was built again for Section 8.2, and its clock,
hold and diode kinds follow the tree. The kinds of the top that changed
in run 25 (``make signoff`` on commit ``29245c6``) and in run 29 (the
same on commit ``0446e67``, with the tree balanced on the extracted
layout) are listed below. The slice is unchanged, so the block holds
4 x 33,813 + 21,313 = 156,565 cells in run 29.

================================== ======= ======= =======
Kind of the top                    Run 22  Run 25  Run 29
================================== ======= ======= =======
Clock tree buffers                 827     826     826
Clock latency balancing            171     62      62
Clock buffers of the flow scripts  2       2       2
Clock branch and balance cells     0       55      21
Hold buffers                       1,046   484     343
Antenna diodes of repair           104     95      44
Total                              22,163  21,538  21,313
================================== ======= ======= =======

The difference from the original estimate is split below.

================================================ ======== ======= ========
Part                                             Slice    Top     Block
================================================ ======== ======= ========
Buffers of placement and repair                  4,350    2,138   19,538
Clock trees                                      1,011    1,000   5,044
Hold buffers                                     181      1,046   1,770
Tie cells                                        414      2,113   3,769
Port buffers                                     50       255     455
Antenna diodes                                   15       594     654
Cells added by the flow                          6,021    7,146   31,230
Logic of synthesis above the original estimate   9,792    2,017   41,185
Difference                                       15,813   9,163   72,415
================================================ ======== ======= ========

The cells that the flow adds are understood. The kit's Liberty sets a
fanout limit of 8 on every output, so a net with S sinks needs at least
(S - 8) / 7 buffers, rounded up. In the slice 403 nets have more than 8
sinks and need at least 2,844 buffers, 554 each for ``rst_dsp_n`` and
``scan_en``, which reach every flop. At the top 295 nets need at least
1,401, of which 422 are on ``scan_en``. The other placement and repair
buffers (1,506 a slice, 737 at the top) come from timing-driven
placement, which rebuilds the buffer tree of every net for timing and
slew as well as for fanout. Their number is the placer's choice and is
not derived here. The clock trees keep to the same limit. The top's tree
builder adds 171 delay buffers to balance latency, 147 on ``clk_dsp``,
whose registers are balanced to the slices' insertion delay, and 24 on
``clk_reg``. The slice's 414 tie cells all hold static pins of its two
SRAMs (207 a bank). Every slice flop has a reset, so no tie cell holds
one. The top's tie cells hold the same SRAM pins, the resets of its
1,696 flops without reset and the constant data inputs of three flops in
the reset synchronizers and distribution. The top's hold buffers were added at the clock
tree (691), global route (227) and ECO (128) stages.

The part that remains unexplained is the logic of synthesis above the
original estimate, 9,792 cells a slice and 2,017 at the top, or 41,185
for the block. TAPS = 3 is the smallest filter length that Section 3.2
allows, and at it the logic alone is above the whole estimate. The logic
of run 22 is listed below by unit. Flops and clock gates count in their
own unit, and each gate counts in the unit of the nearest register that
its output reaches. The original estimate gives no figure by unit, so no
unit can be held against a share of it, and it is not known whether the
estimate left parts of the design out or rated them low.

======= ====================== ========================================= ======== =======
Level   Unit                   Function                                  Section  Cells
======= ====================== ========================================= ======== =======
Slice   ``u_interpolator``     fractional delay                          3.7      6,995
Slice   ``u_filter``           polyphase filter bank                     3.2      5,905
Slice   ``u_control``          strobes, frame timing, delay and phase    3.1, 3.5 5,904
Slice   ``u_fft``              FFT                                       3.3      4,469
Slice   ``u_rotator``          phase rotation                            3.8      2,732
Slice   ``u_buffer``           frame buffer banks and pin registers      3.4      1,288
Slice   ``u_requantizer``      requantization                            3.8      302
Slice   ``u_writer``           frame writer                              3.4      129
Slice   slice level            port registers, one test gate             5.2      68
Top     ``u_model_evaluator``  model evaluation                          4.4      10,020
Top     ``u_output_merge``     output merge                              4.5      1,798
Top     ``u_model_broadcast``  epoch, frame count, commits               4.4      779
Top     ``u_register_file``    register file                             4.1      628
Top     ``u_status_crossing``  status crossing                           4.2      535
Top     ``u_model_table``      table access                              4.3      521
Top     ``u_status_counters``  status counters                           4.6      489
Top     ``u_control_crossing`` control crossing                          4.2      234
Top     reset units, top level reset synchronizers, port logic           2.2      13
======= ====================== ========================================= ======== =======

8.2 Clock Structure and Skew Budget
-----------------------------------

``clk_dsp`` enters on the south edge under the column and splits at the
port into two branches. The slice branch feeds only the four slice clock
pins. It is a binary tree of ``sg13g2_buf_8`` along the slices' east
edges with equal wire from the port to every pin, so the four slices are
clocked together and as early as the wire allows. The top branch feeds
the top's own registers, clock gates and banks through a balanced tree,
and a chain of delay cells at its root starts it later. The chain is
sized at the slow corner so that the top's latest register lines up with
the slices' latest register, which is the slice pin arrival plus the
latest clock tree path of the slice view. The top's registers then lie
within the slices' own spread, and the fast corner follows because both
branches are mostly cell delay. Early branches of the top's tree are
delayed once the layout is routed and extracted, by a short chain of
delay cells in front of the branch's clock cell, so that every top
register lies within 0.30 ns of the latest one. The estimates before
routing miss single branches by up to 0.37 ns, which is nearly the
whole budget, so the balance is not sized on them.

The planned offset of a slice's mean register latency from the top's
mean is the slice's mean internal latency less its latest path, plus
half the top's spread. With run 22's slice view (mean 2.40 ns, latest
2.72 ns at the slow corner) and a top spread of 0.32 ns this is about
-0.16 ns, so the slice registers are clocked that much before the top's
on average. On the sign-off layout of run 25 the offset came out at
+0.18 to +0.24 ns at the slow corner and +0.08 to +0.10 ns at the fast
corner, because the routed top tree is faster than its estimate at the
clock tree. With the balance on the extracted layout it came out at
+0.09 to +0.16 ns and +0.05 to +0.07 ns in run 29. The ``mdl_`` paths
from the top's registers to the slice port registers gain the offset in
hold and lose it in setup, and the
``frame_`` and ``sts_`` paths from the slices to the top the reverse. The
top's sign-off times these paths with the slice views, and the flat
timing of both levels (Simulation Checks, Section 6) with both netlists.

The budgets for the spread of register clock latency are listed below.
They count flops only. Clock gates are left out, and so are the banks,
which are clocked early on purpose to give their read path time.

================================= ============ ===============================================
Registers                         Spread       Basis
================================= ============ ===============================================
Top's own ``clk_dsp`` registers   0.42 ns      5% of the ``clk_dsp`` period
Each slice's registers            0.42 ns      5% of the ``clk_dsp`` period
Every ``clk_dsp`` register        0.63 ns      slice budget plus half the top's, because the
                                               top's registers are planned within the slices'
                                               spread
``clk_reg`` registers             2.50 ns      5% of the ``clk_reg`` period
================================= ============ ===============================================

Up to release 1.1 the slice's budget was 0.60 ns, the spread that its
tree gave (0.564 ns in run 29). The tree builder balances gated against
free branches coarsely. In run 29 its latency chain put 354 free
registers up to 0.24 ns after the other 3,527, among which the registers
behind the clock gates start earliest. From release 1.2 the slice's ECO
delays early branches on the extracted layout in the same way as the
top's, with a window of 0.30 ns below the latest register. On run 29's
routed slice this put five delay cells in front of five branches, and
the slice's own sign-off read a spread of 0.328 ns (run 32).

The block budget rests on the top's registers lying inside the slices'
spread. The top reads each slice through its Liberty view, which lumps
the slice's clock net on the pin, and on that view the delay stages at
the root of the top's tree left the top's latest register 0.352 ns
before the slices' latest in run 29, measured on both netlists. With
the slices balanced, the block would then spread from the top's
earliest register to the slices' latest, about 0.65 ns. So the top's
ECO measures the gap on both netlists with their parasitics, after its
extraction and before the balance, and hangs its 0.30 ns window from the
slices' latest register instead of the top's own. On run 29's routed
top this delayed the root of the top's tree by 0.263 ns, and hold repair
then added 106 buffers on the paths from the slices to the top at the
fast corner.

From release 1.3 the slice's tree is built without the tree builder's
insertion delay. The builder balanced each clock gate's subtree with
delay buffers in front of the gate, on the ungated trunk, where they
switch on every edge. With the 55 gates of release 1.3 that came to 66
``sg13g2_buf_16`` and 1.6 mW of workload power a slice at the tree
stage. The tree stage now delays early branches itself, with the same
0.30 ns window as the ECO, and a branch whose registers all sit behind
clock gates is delayed below its gates, where the delay cells switch only
while a gate is enabled. The ECO balances again on the extracted layout.
The top's tree is built as before.

The budgets hold at both corners and are checked on the final layout by
``scripts/clock_latency.tcl``, which ``make signoff`` runs at the slow
and the fast corner with both netlists and their SPEF. The figures of
the release run are given in the release notes.

8.3 Spare Cells and Revision Field
----------------------------------

Both levels carry spare cells, so that a fault found after tape-out can
be fixed in the metal and via masks alone. A cluster holds one cell of
each kind that a metal-only fix of this logic needs, with its inputs on
one shared ``sg13g2_tielo`` and its outputs open. The kinds are listed
below.

================== ===================== ===============================================
Kind               Cell                  Use in a fix
================== ===================== ===============================================
Inverter, buffer   ``sg13g2_inv_1``,     polarity, delay, a second load
                   ``sg13g2_buf_2``
NAND, NOR          two and three inputs  decodes and qualifiers
AOI, OAI           ``sg13g2_a21oi_1``,   most of the control logic maps to these
                   ``sg13g2_o21ai_1``
XOR, XNOR          ``sg13g2_xor2_1``,    parity, compare and arithmetic fixes
                   ``sg13g2_xnor2_1``
Multiplexer        ``sg13g2_mux2_1``     datapath selects
Scan flop          ``sg13g2_sdfrbpq_1``  one more state bit, clock and reset tied low
================== ===================== ===============================================

A region gets round(0.01 x N / 13) clusters, at least one, where N is the
number of flops, clock gates, gates and buffers whose centre lies in it
after the first global placement. The clusters stand on a regular grid
shaped like the region, and a grid point on a bank, a halo, a blockage
or a fixed cell moves to the nearest free pair of rows. They are placed
before the timing-driven incremental placement, so that the placer and
every repair work around them. Every spare is FIRM. The gates and ties
are dont_touch, and the flop is not, because a dont_touch flop stops the
tree builder. The flop joins no scan chain and no clock tree. The counts
by region are listed below.

======= ================================================ ======== ===== ============
Level   Region                                           Clusters Cells Region cells
======= ================================================ ======== ===== ============
Slice   west of the banks (filter bank, FFT)             8        104   10,146
Slice   under the banks (writer, capture, unpack)        10       130   12,515
Slice   east of the banks (interpolator, rotator,        7        91    9,345
        control)
Top     east column                                      13       169   17,150
Top     west strip                                       1        13    131
======= ================================================ ======== ===== ============

A slice holds 325 spare cells (4,581 um2) and the top 182 (2,566 um2),
so the block holds 1,482. The slice's placed utilization is 56.0%
without the spares, which is the requirements' figure for the logic,
and 56.3% with them.

The ID register's low byte is the revision field (interface document,
Section 3). Each of its bits comes from one of a pair of tie cells, a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` that synthesis keeps and
placement sets side by side beside the register file, dont_touch. A
metal-only change moves a bit's net from one cell of its pair to the
other, and every such change moves the revision. Release 1.2 reads
0x01. In release 1.2 this field was the only change to the RTL since
release 1.1. The
idle cell of each pair drives nothing, and it is kept because it is the
metal-only target of its bit, so that a change needs no new cell.

A fix that needs a state bit connects a spare flop's clock to the
nearest leaf net of its clock domain that no clock gate drives, and its
reset to the reset net.
That adds a sink to the clock tree, which the metal-only stage's frozen
check keeps, so such a fix lists the flop among the check's exceptions
with its reason, and the new bit is on no scan chain. The trial change
of release 1.2 uses gates only.

Releases 1.3 and 1.4 change the base layers and keep the revision field
at 0x01, because the field counts metal-only changes of one base-layer
set. Parts of releases 1.2, 1.3 and 1.4 therefore read the same ID.

8.4 Clock Gating and Workload Power
-----------------------------------

The block's workload power is at most 79.9 mW at the typical corner on
the bench's ``workload`` run, with the SDC's loads and drivers. A sample
arrives every third cycle and each slice emits a frame every 18 cycles,
so most registers load once a sample or once a frame. A register is
clocked only in the cycles that can change it: each group of registers
sits behind its own clock gate, whose enable is the load condition of
that group. Every such register keeps its load condition in its own
logic as well, because during scan shift every gate is open. The gates
open on ``scan_en`` only, at both levels, so a capture in test mode runs
every gate on its functional enable and a fault on an enable is seen. The gates of the slice are listed below.

======================== =========================== ===========================================
Unit                     Gates                       Enable
======================== =========================== ===========================================
Slice port registers     sample, model data          ``smp_valid``, ``mdl_write``
Polyphase filter         staging, history            each sample, each frame (sixth sample)
Polyphase filter         four pipeline stages        the stage's own step valid
FFT                      butterfly, eight entries    a butterfly, a write of that entry
Frame buffer             write data, capture         a frame write, a read's return
Interpolator             window, pipeline            a window shift, a select or any stage valid
Phase rotator            frame phases, operands,     the frame's lead, each subchannel's
                         pipeline                    operand load, the lead or any stage valid
Requantizer              assembly, output word       each subchannel, the word's load and clear
Slice control            18 shadow words, rates,     a write of that word, a commit, a commit
                         delay, eight phases,        or a snapshot, a commit or the phase's own
                         snapshot                    advance cycle, the snapshot
======================== =========================== ===========================================

The strobe flops of the ports (``smp_valid``, ``mdl_write``,
``mdl_commit``, ``mdl_epoch``) and every status pulse stay on the
ungated clock. The phases advance through one shared adder, the phase of subchannel k
in the k-th of the eight cycles from the snapshot, so each phase register
is clocked once a frame and the rates only at a commit. The top's status
counters, broadcast frame words, output queue, drop counter, shadow
write port and table address are gated on their events in the same way.

The figures of the split before and after these changes are given in the
run records of run 38 and of the release run, and the release notes give
the release's power by level and unit.
