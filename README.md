# Meiktila-DTU

Meiktila-DTU is the station delay and fringe-tracking channelizer of a
radio-telescope backend, built for IHP SG13G2 at 120 MHz (slow corner,
1.08 V, 125 C). Four identical hardened slices, one for each IF, split
their 40 Msps complex stream into eight subchannels with a polyphase
filter bank and an 8-point FFT, delay it through a two-bank frame buffer
and a cubic interpolator, remove the geometric phase per subchannel and
requantize to 2 bits. The top level holds the delay-model table and
evaluator, the output merge to the packetizer and the host register file.
The block has ten RM_IHPSG13_1P_512x64_c2_bm_bist macros and no instance
of the withdrawn 1024x64 macro.

![Top after detailed routing, run 16](runs/dtu_top_route.png)

## Status

The slice is **signed off**: its recorded sign-off run on commit
`0ac40f5` gave SIGNOFF PASS (run 15, `runs/signoff.csv`). The top is
routed and streamed to GDS with the slices inside (run 16), but is **not
signed off**: its DRC fails on one well rule (NW.b1) along the two bank
edges that face the channel, and its sign-off run has no record yet. The block as a whole is therefore not signed off. The
figures below come from the runs named in `runs/runs.rst`: the slice's
from commit `0ac40f5`, the top's from commit `a20fd50`, both on the RTL
frozen at `0ac40f5`. The outline at freeze is a slice of 3072.96 x
483.84 um and a die of 3943.20 x 2003.40 um, derived from the placed
areas in `doc/plan.rst` (Section 8). `make signoff` was written but not
yet run from a clean checkout; the stages it runs were run one by one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.176 ns, hold +0.023 ns (sign-off) | run 15 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.384 ns, hold +0.020 ns (sign-off); flat with the slices: setup -0.106 ns, hold -0.192 ns (open) | run 16 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | bench `workload` |
| Output latency | t_n + 108 + s | t_n + 108 + s | bench `workload` |
| Register latency | fixed | reg_ack in cycle 2 for every address | every bench run |
| Content, intervals | pre-release specification | every output cycle equal to the model | nine bench runs |
| Slice utilization | 56% | 56.0% placed, 58.4% routed | runs 14, 15 |
| Channels | at most 25 um | 22.68 um | run 16 |
| Top outline | about 2:1 | 3943.20 x 2003.40 um, 1.97:1 | run 16 |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.024%, top 0.650% (VSS), 0.674% together | runs 15, 16 |
| Slice routing | Metal1 to Metal5, clean | 0 router violations, 0 antenna, DRC and LVS pass | run 15 |
| Top routing | up to TopMetal1, clean | 0 router violations, 0 antenna, LVS passes; DRC: 208 NW.b1 markers at the bank edges | run 16 |
| Cells, slice | about 18,000 | 33,813 routed (TAPS 3) | run 15 |
| Cells, block | about 85,000 | 157,720 routed (4 x 33,813 + 22,468) | runs 15, 16 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage | 90% of lines and branches | 98.9% lines, 96.4% branches; mutants 26 of 30, 18 of 20 in control | top sign-off |

## Closed and open

Closed: the specification, reference model and RTL of both levels (RTL
freeze at `0ac40f5`); the bench with nine runs against the model, also
from random start states; the slice's sign-off (SIGNOFF PASS); the top
through detailed routing, a hold ECO and GDS; the scan shift simulation
through all 47 chains on both levels' final netlists; the four-state
reset simulation; the top floorplan checks on the final layout (TopMetal2
spacing, channels, pin sides); the IR-drop shares with the real feed points (`scripts/ir_shares.py`);
the strict antenna deck on the top GDS with the slices inside (no marker,
24 min); and
every check of the top's sign-off run but DRC (28 passed in run 16; DRC
run separately).

Open, each listed in `signoff/pending`: the top's DRC, where NW.b1 finds
208 places along the banks' channel edges with less than 1.8 um of PWell
between a bank's NWell and the capture flops' (the rows stop 1.92 um from
the upright banks; a wider row cut and a rerun from the floorplan are the
fix), and so the top's recorded sign-off run; flat timing across the hierarchy,
which misses setup by 0.106 ns on a slice-internal FFT path (the slice
alone met it by 0.176 ns, so the slice needs margin for the top's clock
drive) and hold by 0.192 ns on `pkt_ready` paths, whose flat input delay
counts from a slice register's clock; and the cell count, 157,720 against about
85,000, which the smallest filter length allowed does not bring near the
plan. The top's clock tree spreads its registers over 1.6 to 4.9 ns of
latency, balanced to the slices' insertion delay; sign-off's port skew
passes (0.23 ns of 0.5 ns).

## Use

The project needs the machine's `signoff` command (the sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and
the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may be a link to a cache
folder.

The test command, run by `.ci/run`, is

    make ci

`make signoff` rebuilds both levels from a clean build to GDS, runs
`signoff` on each and then the project's own checks, and fails if any
step fails; it takes several hours. `make handoff` copies the hand-off
views (GDS, netlists, SPEF, SDC by mode, slice LEF and Liberty) into
`build/handoff`. Other targets: `make sim` (bench runs), `make
model-test`, `make cases` (regenerates `tests/cases` from the model),
`make slice-final` (slice to GDS and views), `make top-grt`, `make
top-gds`. The project's own checks are `scripts/four_state_sim.py`,
`scripts/scan_shift_sim.py`, `scripts/check_floorplan.py`,
`scripts/check_top_floorplan.py`, `scripts/flat_timing.tcl`,
`scripts/ir_shares.py` and `scripts/strict_antenna.py`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, implementation notes |
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `model/` | reference model (Python), cycle-exact at the top's ports |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | generators, flow utilities and the project's own checks |
