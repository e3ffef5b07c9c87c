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

![Top after detailed routing and ECO, run 44](runs/dtu_top_route.png)

## Status

The block is signed off at release 1.5, commit `b4b1bd3` (run 44,
`doc/release.rst`). `make signoff` from a clean checkout of that commit
built both levels in 1 h 32 min, gave **SIGNOFF PASS** on each and passed
every project step, and `signoff run --release` then gave **SIGNOFF
PASS** on both levels (30 checks at the slice, 31 at the top). `make
handoff HANDOFF_RUN=44` gave HANDOFF PASS and its self-test 7 of 7. Later
commits change documents and records only (`runs/dtu_release_run44.rst`).

Release 1.5 carries all eight control registers to `clk_dsp` on one
crossing, so host writes take effect there in the order in which the
host makes them, and a row command that shows complete has every earlier
control write in force. The row command bits of that crossing are
cleared only by `rst_reg_n`, so the TAG handshake of release 1.4 across
each reset alone is kept, and the crossing's `clk_dsp` side takes the
DSP reset just after a `clk_dsp` edge (`doc/design_review.rst` Section
7). The slice is that of release 1.3. The figures below are run 44's,
except where a row names another run.

Releases 1.4 (commit `978d193`), 1.3 (commit `ef36218`) and 1.2 (commit
`0a68155`) stay buildable: a clean clone of any of them and `make
signoff` rebuild it, since every stage's key is the content of its own
inputs. The metal-only change stage and its trial
(`flow/dtu_top/metal_eco.mk`, `flow/dtu_top/metal_eco.tcl`,
`eco/metal_trial`, `signoff/dtu_top_metal_trial.toml`) belong to release
1.3's layout. They stay in the tree outside the build and CI, and run at
commit `7df7237` with `make metal-trial` on that commit's build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Workload power | at most 79.9 mW, typical corner, bench `workload` | 64.10 mW block, 14.56 mW a slice, 5.86 mW the top's own with its banks | 44 |
| Clock clk_dsp, slice | 120 MHz, slow corner, 5% OCV | setup +0.317 ns, hold +0.053 ns (sign-off) | 44 |
| Clock clk_dsp, top | 120 MHz, slow corner, 5% OCV | setup +0.292 ns, hold +0.076 ns (sign-off) | 44 |
| Flat timing, both levels | no negative slack, both modes, slow and fast | func setup +0.293 ns (slow), hold +0.053 ns (fast); shift setup +1.703 ns, hold +0.053 ns | 44 |
| Clock latency spread | top 0.42 ns, slice 0.42 ns, block 0.63 ns (Section 8.2) | top 0.254 ns, slices 0.289 ns, block 0.372 ns at the slow corner; 0.134, 0.154 and 0.247 ns at the fast corner | 44 |
| Throughput | one frame every 18 cycles a slice | 18 cycles (`bench_frame_cycles`) | 44, bench `workload` |
| Port latencies | pre-release specification | every latency equal (`doc/bank_mapping.rst`) | 44, bench `workload` |
| Content, intervals | pre-release specification | every output cycle equal to the model | 44, twelve bench runs |
| Register port, resets and write order | specification Sections 2.2, 4.1, 4.2 and 4.3 | host port bench, 64 of 64 runs; table macro inputs checked to the clock gate enables | 44 |
| Slice utilization | 56% | 55.7% placed without spares, 56.0% with, 58.9% routed | 40 (placement), 44 (routed) |
| Channels | at most 25 um | 22.68 um | 29, floorplan unchanged |
| Top outline | about 2:1, at most 7,900,000 um2 | 3943.20 x 2003.40 um, 1.97:1 | 44 |
| Static IR drop | 3% a rail, 1.0% top and 2.0% slice | slice 0.016%, top 0.093% (VDD) and 0.074% (VSS), 0.108% together on VDD | 44 |
| Routing and layout | slice Metal1 to Metal5, top up to TopMetal1 | 0 router violations, antennas clean, strict antenna deck clean; DRC with the kit's extra rules and LVS pass at both levels | 44 |
| Spare cells | about 1% of each region's logic (Section 8.3) | 325 a slice, 182 top, 1,482 in all | 40, unchanged |
| Cells, slice | about 18,000 (estimate) | 33,980 | 44 |
| Cells, block | about 85,000 (estimate) | 4 x 33,980 + 21,934 = 157,854 | 44 |
| SRAMs | ten 512x64, no 1024x64 | ten 512x64; a 1024x64 instance fails synthesis | `runs/platform_1024x64_removed.rst` |
| Coverage and mutants | 90% of lines and branches | top 99.0% lines, 95.6% branches; slice 98.1%, 92.1%; mutants: slice 90% (95% in control), top 93% (95%) | 44 |

## Closed and open

Closed in release 1.5: the order of host writes to the control registers
at `clk_dsp`, which release 1.4 broke between its two register sets, and
the cut-short load of the row command copy at a DSP reset that the
repair's review found. Each has a test that fails on the faulty RTL: rule
8 of `make host-port` fails on release 1.4, and the third level of `make
macro-inputs` on the first merged crossing (commit `5cc43e7`). Both are
steps of `make signoff` and CI. Both levels' sign-off and release bars,
the power target, the register clock latency budgets at both corners and
the hand-off are closed again on run 44.

Open, listed in `signoff/pending` and in `doc/release.rst` Section 6:

- `cells`: the synthesized logic is above the original estimate.

Known weaknesses are listed with their figures in `doc/release.rst`
Section 7 and `doc/integration.rst`. The largest is crosstalk: with every
coupling capacitance counted twice to ground, setup at the slow corner
reads -1.647 ns at the slice and flat and -0.957 ns at the top, an
analysis bound and not a sign-off (`runs/dtu_release_run44.rst`). Two
clean runs of the same inputs gave slightly different top layouts (runs
43 and 44), and parts of releases 1.2 to 1.5 read the same ID.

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
of the project's checks, the host port bench and the table macro input
check. `.ci/run` passed in 10 min 40 s on commit `d379cce`, the release
records of 1.5 (three lanes pass, empty HOME).

| Target | Does |
|---|---|
| `make signoff` | both levels from a clean build to GDS, `signoff --record` on each, and every project check (1 h 32 min on 15 cores in run 44) |
| `make host-port`, `make macro-inputs` | the register port bench around resets and the table macro input check (steps of `make signoff` and CI) |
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
