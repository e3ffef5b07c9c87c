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

![Top after detailed routing and ECO, run 40](runs/dtu_top_route.png)

## Status

The block is signed off at release 1.3, commit `ef36218` (run 40,
`doc/release.rst`). `make signoff` from a clean checkout built both
levels and passed every project check but one analysis step. Its slice
sign-off failed one check, an unread `scan_mode` input that `ef36218`
allows with its reason, so the slice's sign-off was run again in the same
checkout on the same databases and gave **SIGNOFF PASS**, and `signoff
run --release` then gave **SIGNOFF PASS** on both levels. `make handoff
HANDOFF_RUN=40` and its check passed. The coupling analysis step failed
on the same port and was run again after a fix to the analysis
(`runs/dtu_release_run40.rst`). Release 1.3 lowers the block's workload power from
88.76 mW (release 1.2, run 38) to 67.29 mW at the same function,
timing, outline, pins and grid: clock gates that follow the data at
both levels, the slice's phases advanced in place, and a slice clock
tree without the tree builder's insertion delay, balanced below the
gates (`runs/dtu_power_fixes.rst`). The flow now repeats from one
checkout to the next (`runs/dtu_top_grt_repeat.rst`). The figures below
are run 40's, except where a row names another run.

Release 1.2 (commit `0a68155`, run 38) stays buildable: `git checkout
0a68155` in a clean clone and `make signoff` rebuild it, since every
stage's key is the content of its own inputs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Workload power | at most 79.9 mW, typical corner, bench `workload` | 67.29 mW block, 15.36 mW a slice (88.76 and 19.98 in run 38) | 40 |
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.317 ns, hold +0.053 ns (sign-off) | 40 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.458 ns, hold +0.079 ns (sign-off) | 40 |
| Flat timing, both levels | no negative slack, both modes, slow and fast | func setup +0.317 ns (slow), hold +0.053 ns (fast); shift setup +1.436 ns, hold +0.053 ns | 40 |
| Clock latency spread | top 0.42 ns, slice 0.42 ns, block 0.63 ns (Section 8.2) | top 0.229 ns, slices 0.289 ns, block 0.350 ns at the slow corner; 0.123, 0.154 and 0.248 ns at the fast corner | 40 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | 40, bench `workload` |
| Port latencies | pre-release specification | every latency equal (`doc/bank_mapping.rst`) | 40, bench `workload` |
| Content, intervals | pre-release specification | every output cycle equal to the model | 40, twelve bench runs |
| Slice utilization | 56% | 55.7% placed without spares, 56.0% with, 58.6% routed | 40 |
| Channels | at most 25 um | 22.68 um | 29, floorplan unchanged |
| Top outline | about 2:1, at most 7,900,000 um2 | 3943.20 x 2003.40 um, 1.97:1 | 29, floorplan unchanged |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.016%, top 0.094% (VDD) and 0.608% (VSS), 0.623% together on VSS | 40 |
| Routing and layout | slice Metal1 to Metal5, top up to TopMetal1 | 0 router violations, antennas clean, strict antenna deck clean; DRC with the kit's extra rules and LVS pass at both levels | 40 |
| Spare cells | about 1% of each region's logic (Section 8.3) | 325 a slice, 182 top, 1,482 in all | 40 |
| Cells, slice | about 18,000 (estimate) | 33,980 | 40 |
| Cells, block | about 85,000 (estimate) | 4 x 33,980 + 21,788 = 157,708 | 40 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage and mutants | 90% of lines and branches | top 99.0% lines, 95.6% branches; slice 98.1%, 92.1%; mutants: slice 90% (95% in control), top 90% (95%) | 40 |

## Closed and open

Closed in release 1.3: the workload power target (checked by `make
signoff`'s power step), both levels' sign-off and release bars, the
register clock latency budgets at both corners, the hand-off, and the
metal-only change stage, whose trial on run 40's top moved no
base-layer cell, rerouted 7 nets and gave SIGNOFF PASS with `--record`
(31 checks). The review
of release 1.2 is answered in `doc/design_review.rst` Section 4: the
top's global route now repeats (two builds from one database give
byte-identical databases), the change of the top's VSS drop between
runs 29 and 38 came from a port buffer on one of four west-strip rails
that join the grid only in the east column (`runs/dtu_top_ir_change.rst`),
a coupling-derated timing estimate runs in `make signoff`, and the
integration notes give release 1.3's figures.

Open, listed in `signoff/pending` and in `doc/release.rst` Section 6:

- `cells`: the synthesized logic is above the original estimate.

Known weaknesses are listed with their figures in `doc/release.rst`
Section 8 and `doc/integration.rst`. The largest is crosstalk: with every
coupling capacitance counted twice to ground, setup at the slow corner
reads -1.647 ns at the slice and flat and -0.748 ns at the top, an analysis bound and not a sign-off
(`runs/dtu_coupling_run40.rst`).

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
of the project's checks. `.ci/run` passed in 15 min 13 s on commit
`0638611`, whose RTL and bench list are those of release 1.3 (three lanes
pass, empty HOME); later commits changed the slice's tree stage, which
CI does not reach, the slice's sign-off configuration and documents.

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean build to GDS, `signoff --record` on each, and every project check (2 h 30 min on 15 cores in run 40) |
| `make metal-trial` | the metal-only change stage on the top's final database, with `metal-trial-synth` and `metal-trial-cases` for its sign-off |
| `make grid-em` | supply grid current density against the technology LEF |
| `make handoff HANDOFF_RUN=N` | hand-off views of run N into `build/handoff`, with `MANIFEST.json`, `SHA256SUMS` and the plain-OpenSTA timing check |
| `make sim`, `make model-test`, `make cases` | bench runs, model tests, cases regenerated from the model |
| `make long-frame-count`, `make formal` | the 2^19-frame run and the mutant equivalence proofs |
| `make slice-final`, `make top-final`, `make top-gds` | one level to its final database or GDS |
| `make cell-kinds` | placed cells of both levels by kind |
| `make power-split`, `make coupling-timing` | the power split of both sign-off runs by kind, unit, clock gate and register group, and timing with coupling counted twice or not at all (steps of `make signoff`) |
| `make top-digest` | placement, nets and route guides of the top's stages as text, for `scripts/layout_compare.py` |
| `make power-estimate LEVEL=dtu_slice STAGE=5_1_cts` | workload power of one stage database at the typical corner, from a gate-level bench run (`runs/dtu_power_estimate.rst`) |

Documents are in `doc/` (specification `plan.rst`, `interface.rst`,
`integration.rst`, `bank_mapping.rst`, `release.rst`, verification and
implementation notes), and runs in `runs/` (`runs.rst` is the table).
