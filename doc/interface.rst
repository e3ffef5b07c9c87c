.. ----------------------------------------------------------------------
.. interface.rst
.. Ports and registers of dtu_top and dtu_slice
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Interface
=====================================

1. Top Ports
============

The ports of ``dtu_top`` are listed below. Budgets are input and output
delays against the mean clock arrival at the registers.

================== ===== ===== =========== ======= ===============================================
Port               Dir   Width Clock       Side    Description
================== ===== ===== =========== ======= ===============================================
clk_dsp            in    1                 south   DSP clock, 120 MHz
clk_reg            in    1                 south   Host clock, 20 MHz
rst_dsp_n          in    1     async       south   clk_dsp domain reset, active low
rst_reg_n          in    1     async       south   clk_reg domain reset, active low
smp_valid          in    1     clk_dsp     west    Sample strobe, common to the four IFs, 3.0 ns
smp_data           in    64    clk_dsp     west    Slice s at [16s+15:16s], I high byte, 3.0 ns
epoch_strobe       in    1     clk_dsp     south   Model epoch, 3.3 ns
pkt_valid          out   1     clk_dsp     east    Frame word valid, 3.3 ns
pkt_data           out   32    clk_dsp     east    Frame word, zero when pkt_valid is low, 3.3 ns
pkt_slice          out   2     clk_dsp     east    Slice of the frame word, 3.3 ns
pkt_ready          in    1     clk_dsp     east    Packetizer ready, 3.3 ns
reg_req            in    1     clk_reg     south   Access request, held until the host samples
                                                   reg_ack at edge 3, which ends the access, 20 ns
reg_write          in    1     clk_reg     south   1 write, 0 read, 20 ns
reg_addr           in    12    clk_reg     south   Word address, 20 ns
reg_wdata          in    32    clk_reg     south   Write data, 20 ns
reg_ack            out   1     clk_reg     south   Access done, one cycle, 20 ns
reg_rdata          out   32    clk_reg     south   Read data with a read's reg_ack, else 0, 20 ns
scan_en            in    1     both        west    Scan shift enable
scan_mode          in    1     both        west    Test mode: resets from ports
scan_in            in    39    both        west    [8s+7:8s] slice s chains, [38:32] top chains
scan_out           out   39    both        west    As scan_in
================== ===== ===== =========== ======= ===============================================

The top's chains 32 to 36 are on ``clk_dsp`` and 37 and 38 on ``clk_reg``.
The minimum length of ``rst_dsp_n`` and ``rst_reg_n`` and the behaviour at
their release are rules of the block specification (Section 2.2).

2. Slice Ports
==============

The ports of ``dtu_slice`` are listed below. Every input except the clock,
reset and scan ports is registered at the slice edge, and every output comes
from a register. Cycles are numbered as in the block specification (Section
2.1), and *e* is the ``clk_dsp`` edge that samples a strobe.

=================== ===== ===== ======= ==================================================================
Port                Dir   Width Side    Description
=================== ===== ===== ======= ==================================================================
clk_dsp             in    1     east    DSP clock
rst_dsp_n           in    1     east    Reset, asynchronous assertion, synchronous release from the
                                        top, a sample can be accepted from the first edge after it rises
smp_valid           in    1     west    Sample strobe
smp_data            in    16    west    Sample, I high byte
frame_valid         out   1     east    Output frame strobe, cycle t_n + 106
frame_data          out   32    east    Output frame word, zero when frame_valid is low
mdl_write           in    1     east    Shadow write
mdl_addr            in    5     east    Shadow address
mdl_wdata           in    32    east    Shadow data
mdl_commit          in    1     east    Load all accumulators from their shadows, allowed only in
                                        cycle t_n + 67 of a frame (block specification, Section 6)
mdl_epoch           in    1     east    Epoch strobe, cycle e + 1 for an epoch_strobe sampled at edge
                                        e of the top port
cfg_threshold       in    10    east    Requantizer threshold, may change in any cycle
sts_frame_start     out   1     east    Frame flag, cycle t_n + 65
sts_frame_zero      out   1     east    With the flag of model frame 0
sts_epoch_valid     out   1     east    Epoch offset determined
sts_epoch_offset    out   3     east    Samples from the epoch to frame 0
sts_saturation      out   1     east    Filter or FFT saturated in input frame n, cycle t_n + 24
sts_strobe_error    out   1     east    Strobe ignored at edge e, cycle e + 1
sts_zero_frame      out   1     east    Frame emitted with zero samples, cycle t_n + 106
scan_en             in    1     west    Scan shift enable, opens every clock gate
scan_mode           in    1     west    Test mode, unused inside the slice
scan_in             in    8     west    Chain inputs
scan_out            out   8     west    Chain outputs
=================== ===== ===== ======= ==================================================================

3. Registers
============

Control registers are written by the host and read back. Status registers
are written by hardware, and host writes to them are acknowledged and
ignored. Unmapped addresses read as zero and ignore writes. Fields not
listed read as zero.

========= ==================== ====== ========== ===========================================
Address   Name                 Kind   Reset      Fields
========= ==================== ====== ========== ===========================================
0x000     CTRL                 ctrl   0          [0] MODEL_ENABLE
0x001     INTERVAL_FRAMES      ctrl   16         [15:0] K, values below 8 act as 8
0x002     ACTIVE_RECORD        ctrl   0          [4:0] published record
0x003     THRESHOLD            ctrl   64         [9:0] requantizer threshold
0x004     TABLE_ADDR           ctrl   0          [9:0] table row
0x005     TABLE_WDATA_LO       ctrl   0          [31:0] row bits 31:0
0x006     TABLE_WDATA_HI       ctrl   0          [31:0] row bits 63:32
0x007     TABLE_CMD            ctrl   0          [0] TAG, [1] WRITE; a change of TAG posts a command
0x100     ID                   status 0x44540001 [31:8] block identifier 0x445400, [7:0] REVISION
0x101     STATUS               status 0          [0] TABLE_DONE_TAG, [1] MODEL_RUNNING, [2] EVALUATING
0x102     TABLE_RDATA_LO       status 0          row bits 31:0 of the last table read
0x103     TABLE_RDATA_HI       status 0          row bits 63:32
0x104     FRAME_COUNT          status 0          slice 0 output frames
0x105     INTERVAL_COUNT       status 0          commits since the last epoch
0x106     DROP_COUNT           status 0          frames dropped at the FIFO
0x107     SATURATION_COUNT     status 0          saturation flags of all slices
0x108     STROBE_ERROR_COUNT   status 0          ignored strobes, slice 0
0x109     ZERO_FRAME_COUNT     status 0          zeroed output frames, slice 0
0x10A     EPOCH_OFFSET         status 0          [2:0] samples from the epoch to frame 0
========= ==================== ====== ========== ===========================================

MODEL_RUNNING is set from the first epoch with MODEL_ENABLE set until
MODEL_ENABLE is cleared. EVALUATING is high while an evaluation runs.

Writes to the control registers take effect at ``clk_dsp`` in the order
in which the host makes them, whichever registers they address, so a row
command that STATUS shows complete has every earlier control write in
force. The times are given in Sections 2.2, 4.2 and 4.3 of the block
specification.

REVISION is 0x01 in releases 1.2 to 1.5. Each of its bits is taken
from one of a pair of tie cells placed side by side, so a metal-only change can set it
without a base-layer edit, and every metal-only change moves it. Parts
that share the base layers are told apart by reading ID.
