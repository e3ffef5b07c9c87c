.. ----------------------------------------------------------------------
.. bank_mapping.rst
.. Bank mapping and measured port latencies
.. ----------------------------------------------------------------------

=====================================
Bank Mapping and Port Latencies
=====================================

1. Bank Mapping
===============

The withdrawn 1024x64 macro is replaced by two RM_IHPSG13_1P_512x64 banks
in each slice and two at the top. The mapping is listed below.

============== ============================ ==========================================
Memory         Bank 0                       Bank 1
============== ============================ ==========================================
Frame buffer   subchannels 0 to 3 of frame  subchannels 4 to 7 of frame
               n at address n mod 512       n at address n mod 512
Model table    rows 0 to 511 (records 0-15) rows 512 to 1023 (records 16-31)
============== ============================ ==========================================

In the frame buffer both banks always see the same address, enable and
write, so a frame is written in one cycle and read in one cycle and no
read needs an address-dependent bank select. In the model table, row
bit 9 selects the bank, so the host can fill one half while the
evaluator reads the other. Neither mapping adds a cycle at the ports.

2. Port Latencies
=================

Every latency at the top's ports that the block specification states
(Sections 2.2, 4.1, 4.4, 4.5, 6 and 7) is measured by the bench run
``test=workload`` against the reference model, which compares every
output cycle. The figures are those of the top's sign-off bench in run 44
(``make signoff`` on commit ``b4b1bd3``, release 1.5), whose
``test=workload`` log prints every line below, and the RTL is that of the
release. Here t_n is the ``clk_dsp`` edge that accepts the sixth sample of
input frame n, r and r' are the first ``clk_dsp`` and ``clk_reg`` edges
after a reset rises, and F_i is the first frame of interval i. The
latencies are listed below with the bench's line for each.

============================== ======================== ======================== ================================
Latency                        Specified                Measured                 Bench line (``LATENCY ...``)
============================== ======================== ======================== ================================
Sample to output, slice 0      t_n + 108                t_n + 108                ``output_frame_slice0 108``
Sample to output, slice 1      t_n + 109                t_n + 109                ``output_frame_slice1 109``
Sample to output, slice 2      t_n + 110                t_n + 110                ``output_frame_slice2 110``
Sample to output, slice 3      t_n + 111                t_n + 111                ``output_frame_slice3 111``
Interval i to its first frame  frame F_i                frame F_i                ``interval_first_frame 0``
Epoch to first commit          output frame 0 of the    output frame 0           ``epoch_first_commit_frame 0``
                               epoch
Epoch to EPOCH_OFFSET          not fixed (status        70 clk_dsp edges to the  ``epoch_to_epoch_offset_read 70``
                               crossing)                first read of the value
Control read and write         reg_ack in cycle 2       cycle 2                  ``register_control_read 2``,
                                                                                 ``register_control_write 2``
Status read and write          reg_ack in cycle 2       cycle 2                  ``register_status_read 2``,
                                                                                 ``register_status_write 2``
Unmapped read and write        reg_ack in cycle 2       cycle 2                  ``register_unmapped_read 2``,
                                                                                 ``register_unmapped_write 2``
pkt_ready low to held word     the FIFO head stays on   held in the cycle that   ``ready_low_hold 0``
                               pkt_data                 the edge starts
rst_dsp_n to first sample      edge r + 4               edge r + 4               ``dsp_release_first_sample 4``
rst_dsp_n to first request     edge r' + 7 or r' + 8    edge r' + 7              ``dsp_release_to_request 7``
rst_reg_n to first request     edge r' + 7 or r' + 8    edge r' + 8              ``reg_release_to_request 8``
Sustained frame interval       18 cycles a slice        18 cycles                ``FIGURE frame_cycles 18``
============================== ======================== ======================== ================================

The bench fails when a fixed latency differs from its specified value or
when a request is seen before r' + 2. The host port bench checks the
first request after each release against the range r' + 7 to r' + 8
(Meiktila-DTU Simulation Checks, Section 9). The output latencies count only
frames that leave an empty FIFO, since six pkt_ready stalls of one to six
cycles hold a word in each of their 21 cycles. The epoch offset is polled with strict reads,
so its figure has the resolution of one read (four ``clk_reg`` cycles).
A reset of ``rst_reg_n`` does not stop the ``clk_dsp`` side, so sample
input and ``pkt_data`` carry on through it without a latency.

The commit timing and the release hold-off are seen at the ports only
through the frame content. The case generator confirms that the content
fixes them. A load one frame late changes the frames of 37 of the 39
commits of the run, the epoch's first commit included, and a hold-off
of 3 or 5 edges changes 12 or 4,426 output words.
