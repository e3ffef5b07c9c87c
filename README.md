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

![Top after detailed routing and ECO, run 29](runs/dtu_top_route.png)

## Status

Release 1.1 is commit `0446e67`, and the block is **signed off** there.
Run 29, a `make signoff` of that commit from a clean checkout, gave
**SIGNOFF PASS** for `dtu_slice` and for `dtu_top`, and every project
check of the run passed, the register clock latency check included. The
release checks (`signoff run --release`) and the hand-off views
(`make handoff HANDOFF_RUN=29`) were made on run 29's databases in the
same checkout (`runs/dtu_release_run29.rst`, `doc/release.rst`). Later
commits change documents and recorded figures only. Release 1.0
(commit `2fde3ef`, run 25) missed the top's clock latency spread.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.176 ns, hold +0.023 ns (sign-off) | 29 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.243 ns, hold +0.064 ns (sign-off) | 29 |
| Flat timing, both levels | no negative slack, both modes, slow and fast | setup +0.177 ns (slow), hold +0.023 ns (fast) | 29 |
| Clock latency spread | top 0.42 ns, slice 0.60 ns, block 0.81 ns (Section 8.2) | top 0.296 ns, slice 0.564 ns, block 0.650 ns, slow corner | 29 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | 29, bench `workload` |
| Port latencies | pre-release specification | every latency equal (`doc/bank_mapping.rst`) | 29, bench `workload` |
| Content, intervals | pre-release specification | every output cycle equal to the model | 29, twelve bench runs |
| Slice utilization | 56% | 56.0% placed, 58.4% routed | 29 |
| Channels | at most 25 um | 22.68 um | 29 |
| Top outline | about 2:1, at most 7,900,000 um2 | 3943.20 x 2003.40 um, 1.97:1 | 29 |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.024%, top 0.614% (VSS), 0.637% together | 29 |
| Routing and layout | slice Metal1 to Metal5, top up to TopMetal1 | 0 router violations, antennas clean, DRC and LVS pass at both levels | 29 |
| Cells, slice | about 18,000 (estimate) | 33,813; corrected plan 33,813 (Section 8.1) | 29 |
| Cells, block | about 85,000 (estimate) | 4 x 33,813 + 21,313 = 156,565 | 29 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage and mutants | 90% of lines and branches | top 98.9% lines, 98.3% branches; slice 98.1%, 96.8%; mutants: slice 90% (95% in control), top 90% (90%) | 29 |

## Closed and open

Closed: the sign-off of both levels (SIGNOFF PASS), the bench with twelve
runs against the reference model and the long frame-count run, the scan
shift simulation through all 47 chains, the four-state reset simulation,
flat timing of the whole block in both modes at both corners, the
register clock latency budgets at both corners, the top floorplan and
TopMetal2 spacing checks, the strict antenna deck on the top GDS, the
IR-drop shares, the cell count by kind, the hand-off views and their
timing check in plain OpenSTA, and the answers to every mutant survivor
(`doc/verification.rst`, Section 5). The top's clock spread, open at
release 1.0, was closed by balancing the top's tree on the extracted
layout in the ECO (`runs/dtu_top_clock.rst`, run 28).

Open, listed in `signoff/pending`:

- `cells`: the synthesized logic is above the original estimate, by
  9,792 cells a slice and 2,017 at the top. The cells that the flow adds
  are explained in the specification (Section 8.1).

Known weaknesses are listed with their figures in `doc/release.rst` and
`doc/integration.rst`.

## Use

The project needs the machine's `signoff` command, which is the
sign-off, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, SBY, Verilator, Icarus Verilog, KLayout, OpenSTA, GNU make,
g++, Python 3 with numpy and pytest, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` installs make and g++ from Debian's packages and
numpy and pytest from PyPI where they are missing, and stops if another
tool is absent. `build/` may be a link to a cache folder.

The test command, run by `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels beside the slice flow through placement with its gates, the
floorplan check, `signoff run --early` on both levels and the self-tests
of the project's checks. `.ci/run` passed in 10 min 57 s on commit
`0446e67`, whose code is that of the landed commit (run 30).

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean build to GDS, `signoff --record` on each, and every project check (about 1 h 50 min on 15 cores) |
| `make handoff HANDOFF_RUN=N` | hand-off views of run N into `build/handoff`, with `MANIFEST.json`, `SHA256SUMS` and the plain-OpenSTA timing check |
| `make sim`, `make model-test`, `make cases` | bench runs, model tests, cases regenerated from the model |
| `make long-frame-count`, `make formal` | the 2^19-frame run and the mutant equivalence proofs |
| `make slice-final`, `make top-final`, `make top-gds` | one level to its final database or GDS |
| `make cell-kinds` | placed cells of both levels by kind |

Documents are in `doc/` (specification `plan.rst`, `interface.rst`,
`integration.rst`, `bank_mapping.rst`, `release.rst`, verification and
implementation notes), and runs in `runs/` (`runs.rst` is the table).
