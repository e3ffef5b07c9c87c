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

![Top after detailed routing and ECO, run 38](runs/dtu_top_route.png)

## Status

The block is signed off at release 1.2, commit `0a68155` (run 38,
`doc/release.rst`). `make signoff` from a clean checkout gave
**SIGNOFF PASS** at both levels and passed every project check, `signoff
run --release` passed on both levels, and `make handoff HANDOFF_RUN=38`
and its check passed. Release 1.2 adds spare cells at both levels, a
metal-programmable revision field in the ID register, the slice's clock
tree balanced within 5% of the period and a metal-only change stage to
release 1.1 (commit `0446e67`, run 29). The figures below are run 38's,
except where a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.219 ns, hold +0.062 ns (sign-off) | 38 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.348 ns, hold +0.073 ns (sign-off) | 38 |
| Flat timing, both levels | no negative slack, both modes, slow and fast | func setup +0.220 ns (slow), hold +0.062 ns (fast); shift passes | 38 |
| Clock latency spread | top 0.42 ns, slice 0.42 ns, block 0.63 ns (Section 8.2) | top 0.294 ns, slices 0.284 ns, block 0.356 ns, slow corner | 38 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | 38, bench `workload` |
| Port latencies | pre-release specification | every latency equal (`doc/bank_mapping.rst`) | 29, bench `workload`; RTL unchanged but the ID field |
| Content, intervals | pre-release specification | every output cycle equal to the model | 38, twelve bench runs |
| Slice utilization | 56% | 56.0% placed without spares, 56.3% with, 58.8% routed | 36, slice identical in 38 |
| Channels | at most 25 um | 22.68 um | 29, floorplan unchanged |
| Top outline | about 2:1, at most 7,900,000 um2 | 3943.20 x 2003.40 um, 1.97:1 | 29, floorplan unchanged |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.024%, top 0.114% (VDD), 0.138% together | 38 |
| Routing and layout | slice Metal1 to Metal5, top up to TopMetal1 | 0 router violations, antennas clean, strict antenna deck clean; DRC with the kit's extra rules and LVS pass at both levels | 38 |
| Spare cells | about 1% of each region's logic (Section 8.3) | 325 a slice, 182 top, 1,482 in all | 38 |
| Cells, slice | about 18,000 (estimate) | 34,220 | 38 |
| Cells, block | about 85,000 (estimate) | 4 x 34,220 + 21,963 = 158,843 | 38 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage and mutants | 90% of lines and branches | top 98.9% lines, 98.3% branches; slice 98.1%, 96.8%; mutants: slice 90% (95% in control), top 90% (90%) | 38 |

## Closed and open

Closed in release 1.2: both levels' sign-off and release bars, the
kit's extra DRC rules at both levels (every normal sign-off runs their
six decks, and `--release` leaves them out above 10,000 cells), the
register clock latency budgets of 0.42 ns a level and 0.63 ns for the
block at both corners, the revision field with its bench runs, the spare
cells, the hand-off, and the metal-only change stage, whose trial on run
38's top moved no base-layer cell, rerouted 7 nets and gave SIGNOFF
PASS (`runs/dtu_top_metal_trial.rst`). The top's setup miss of run 36 came
from placement's repeaters on the evaluator's carry nets, and the top's
fix stage now removes them (`runs/dtu_top_fix_run37.rst`).

Open, listed in `signoff/pending` and in `doc/release.rst` Section 5:

- `cells`: the synthesized logic is above the original estimate.

Known weaknesses are listed with their figures in `doc/release.rst`
Section 7 and `doc/integration.rst`.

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
of the project's checks. `.ci/run` passed in 12 min 20 s on commit
`9d0d287`, whose code is that of release 1.2 (three lanes pass, empty
HOME).

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean build to GDS, `signoff --record` on each, and every project check (2 h 17 min on 15 cores in run 38) |
| `make metal-trial` | the metal-only change stage on the top's final database, with `metal-trial-synth` and `metal-trial-cases` for its sign-off |
| `make grid-em` | supply grid current density against the technology LEF |
| `make handoff HANDOFF_RUN=N` | hand-off views of run N into `build/handoff`, with `MANIFEST.json`, `SHA256SUMS` and the plain-OpenSTA timing check |
| `make sim`, `make model-test`, `make cases` | bench runs, model tests, cases regenerated from the model |
| `make long-frame-count`, `make formal` | the 2^19-frame run and the mutant equivalence proofs |
| `make slice-final`, `make top-final`, `make top-gds` | one level to its final database or GDS |
| `make cell-kinds` | placed cells of both levels by kind |
| `make power-estimate LEVEL=dtu_slice STAGE=5_1_cts` | workload power of one stage database at the typical corner, from a gate-level bench run (`runs/dtu_power_estimate.rst`) |

Documents are in `doc/` (specification `plan.rst`, `interface.rst`,
`integration.rst`, `bank_mapping.rst`, `release.rst`, verification and
implementation notes), and runs in `runs/` (`runs.rst` is the table).
