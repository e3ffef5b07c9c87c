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

![Top after detailed routing and ECO, run 18](runs/dtu_top_route.png)

## Status

`make signoff` on commit `21bfa55`, from a clean checkout, rebuilt both
levels to GDS and gave **SIGNOFF PASS** for `dtu_slice` and for
`dtu_top`, and every check of the project's own passed (run 22 in
`runs/runs.rst`, figures recorded in `runs/signoff.csv`). The block is
signed off at its targets, except the cell count, which is an estimate
that the design does not come near (see Open). The RTL was frozen at
`0ac40f5`. Run 22 repeated run 19 (commit `27bbdcf`) with one more bench
run, and its netlists and recorded figures equal run 19's. Runs 20 and
21 tried Booth multipliers in the slice's synthesis, with an FFT change
in run 21, and both were reverted. Commits after `21bfa55` change only
documents. The outline at freeze is a slice of 3072.96 x 483.84 um and a
die of 3943.20 x 2003.40 um, derived from the placed areas in
`doc/plan.rst` (Section 8).

The figures below come from run 22 unless another run is named. Its
final netlists and DEF files of both levels are identical to run 19's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.176 ns, hold +0.023 ns (sign-off) | 22 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.371 ns, hold +0.069 ns (sign-off) | 22 |
| Flat timing, both levels | no negative slack, both modes, slow and fast | setup +0.175 ns, hold +0.022 ns (fast) | 22 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | bench `workload` |
| Output latency | t_n + 108 + s | t_n + 108 + s | bench `workload` |
| Register latency | fixed | reg_ack in cycle 2 for every address | every bench run |
| Content, intervals | pre-release specification | every output cycle equal to the model | ten bench runs |
| Slice utilization | 56% | 56.0% placed, 58.4% routed | 22 |
| Channels | at most 25 um | 22.68 um | 22 |
| Top outline | about 2:1 | 3943.20 x 2003.40 um, 1.97:1 | 22 |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.024%, top 0.627% (VSS), 0.650% together | 22 |
| Routing and layout | slice Metal1 to Metal5, top up to TopMetal1 | 0 router violations, 0 antenna, DRC and LVS pass at both levels | 22 |
| Cells, slice | about 18,000 | 33,813 routed (TAPS 3) | 22 |
| Cells, block | about 85,000 | 4 x 33,813 + 22,163 = 157,415 routed; 126,409 logic cells by sign-off's count | 22 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage | 90% of lines and branches | top 98.9% lines, 96.4% branches; slice 98.1%, 94.0%; mutants: slice 90.0% (95.0% in control), top 86.7% (90.0%) | 22 |

## Closed and open

Closed: the specification, reference model and RTL of both levels (RTL
freeze at `0ac40f5`); the bench with ten runs against the model, also
from random start states; the sign-off of both levels (SIGNOFF PASS);
the scan shift simulation through all 47 chains on both levels' final
netlists; the four-state reset simulation; flat timing of the whole block
in both modes at the slow and fast corners; the top floorplan checks on
the final layout (TopMetal2 spacing, channels, pin sides); the IR-drop
shares with the real feed points; and the strict antenna deck on the top
GDS with the slices inside.

Open, listed in `signoff/pending`: the cell count. The slice has 33,813
routed cells at TAPS 3 against the planned 18,000, and the block 157,415
against about 85,000. TAPS 3 is the smallest filter length that the
specification allows, the logic alone (21,025 gates a slice) is above the
plan's estimate, and buffers (8,460 a slice) are the largest share beyond
it. Three attempts were made: TAPS 3, ABC's speed script, and Booth
multipliers in the slice's synthesis (runs 20 and 21). Booth recoding
saved 1,759 placed cells a slice (5.4%), but the FFT butterfly then
missed global route by 0.316 ns, so it was reverted and the run 19
netlists stand.
The top's clock tree is balanced to the slices' insertion delay, so its
own registers spread over several nanoseconds of latency (1.6 to 4.9 ns
in run 16). Sign-off's port skew passes (0.18 ns in run 19).

Known weaknesses: the top's sign-off sees each slice clock pin as a
lumped load from the slice abstract, and flat timing with the slice
netlists puts that tree branch up to 38 ps earlier at the fast corner,
so the top's ECO keeps a hold margin of 0.08 ns to cover it (flat hold
+0.022 ns against +0.069 ns in the top's sign-off). The FFT butterfly
(operand register to register file) is the slice's path with the least
setup margin before the final extraction: it read +0.051 ns after repair
at global route in run 19, and a smaller netlist placed it at -0.316 ns
(run 21). Ten mutants of the sign-off's draws survive the bench, four in
the slice's and six in the top's. Each is listed in
`doc/verification.rst` (Section 5) with the reason that no short run
reaches it. Two of them (slice 5 and 8) are equivalent to the design,
and the top's FRAME_COUNT bit 19 needs 2^19 frames. Two earlier slice
survivors got the bench run `long_run` in run 22. The slice's ECO stage
starts its incremental global route after its hold repair, where the
top's starts it before; the slice passed sign-off as it stands.

## Use

The project needs the machine's `signoff` command (the sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with numpy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs make
from Debian's packages and numpy and pytest from PyPI where they are
missing, and stops if any other of these tools is absent. `build/` may be a link to a cache
folder.

The test command, run by `.ci/run`, is

    make ci

`make signoff` rebuilds both levels from a clean build to GDS, runs
`signoff` on each with `--record` and then the project's own checks, and
fails if any step fails. It takes about two hours on 15 cores; the
slice's sign-off runs beside the top's flow, and the top's layout checks
beside the top's sign-off. `make handoff` copies the hand-off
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
