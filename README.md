# Galium-ACQ

Galium-ACQ is the blockage reacquisition engine of a Ka-band terminal modem.
While the demodulator is locked, a fixed-point Kalman predictor of phase,
frequency, Doppler rate and frame timing follows its per-frame measurements.
During a blockage the predictor coasts from a snapshot taken before the
fade, and a search of 256 timing offsets and eight frequency bins around the
prediction finds the first frame header after it. The engine then reseeds its
derotator, sends a handoff record and replays the captured samples to the
demodulator.

The block is one flat design, `galium_acq`, in IHP SG13G2 at 137 MHz, with
14 SRAM macros. It ships in two revisions with the same outline, pins and
supply grid: the base, and the final revision, which adds three-point
interpolation of the detected peak over the bins and offsets beside it and
hands 12-bit fractional corrections to the predictor and the handoff record.
The final revision with ECO 1 (sign-off level `galium_acq_final_eco1`) adds a
second term to the coast target test, so that no first window is armed late,
a lost exit for a restored state far ahead of the sample count, and the frame
length held for each predictor command; it is the revision for the chip. The
base keeps the late-window hazard (specification, Coast entry).

![Routed layout of the final revision](doc/images/galium_acq_final_routed.png)

## Targets and results

Figures are from the whole sign-off runs of each revision
(`runs/07_final_signoff.rst`, recorded in `runs/signoff.csv`) unless the last
column names another run. The column of the final revision with ECO 1 is
from its whole sign-off run and own checks in `runs/09_eco1.rst`. Both runs are on the layouts built from commit
`6025967` and later commits that change no layout input.

| Target | Limit | Base | Final | Final with ECO 1 | Run |
|---|---|---|---|---|---|
| setup slack, `core_clk` 7.30 ns, slow corner, both modes | >= 0 | +0.149 ns | +0.056 ns | +0.197 ns | sign-off |
| hold slack, fast corner, both modes | >= 0 | +0.031 ns | +0.016 ns | +0.012 ns | sign-off |
| throughput | 136.9 samples per us | 136.99 | 136.99 | 136.99 | bench `test=workload,seed=1` |
| handoff latency | at most 112 cycles | 70 | 94 | 94 | bench `test=workload,seed=1` |
| clock insertion delay, slow corner | at most 3.0 ns | 2.860 ns | 2.922 ns | 2.953 ns | `make check-clocks` (`runs/06_final_layout.rst`) |
| macro clock lead over their registers | at least 0.7 ns | 1.003 ns | 0.977 ns | 0.934 ns | `make check-clocks` |
| static IR drop per rail, at the assumed TopMetal2 crossings | 3% | 0.149% | 0.111% | 0.111% | sign-off |
| power at the workload | | 41.3 mW | 45.1 mW | 45.7 mW | sign-off |
| outline (die area) | 3,512,000 to 3,514,000 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | sign-off goal |
| pins and outline against the base | unchanged | | 0 differences | 0 differences | sign-off `frozen`, `make check-pins` |
| utilization at synthesis, flip-flops at scan size | about 51% base, 55% final | 51.0% | 53.6% | 53.8% | `make utilization` |
| utilization routed, without fill | | 56.4% | 59.6% | 59.9% | `make utilization` |
| band density after placement | below about 70% | 62.9% | 66.4% | 67.3% | `make check-floorplan` |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.09%, 98.84% | 99.26%, 99.02% | 99.27%, 99.03% | sign-off |
| mutants, all and control | 85%, 70% | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | release 1.1 run (`runs/10_release_1_1.rst`); the base reads 16 of 20 control in a run where sign-off does not set mutant 108 aside (`runs/09_eco1.rst`) |

| Size | Base | Final | Final with ECO 1 |
|---|---|---|---|
| requirements' estimate | 30,500 cells | 33,000 cells | 33,000 cells |
| planned size | 55,930 cells | about 60,000 cells | about 60,000 cells |
| synthesized | 55,930 cells | 59,499 cells | 59,849 cells |

The planned size is the base's measured count, because one energy macro per
bin holds `BINS` at 8, where each bin costs about 2,670 cells against the
estimate's budget (`runs/01_first_synthesis.rst`), and the final's adds the
interpolation.

## Status

Release 1.1 is commit `1f3a2af`, tagged `v1.1`. Its release run from a clean
checkout (`make signoff SIGNOFF_FLAGS=--release`, 128 minutes) ended in
`SIGNOFF PASS galium_acq: 30 passed`, `SIGNOFF PASS galium_acq_final: 31
passed` and `SIGNOFF PASS galium_acq_final_eco1: 31 passed`, with nothing
open, and reproduced every figure of the table above (`runs/10_release_1_1.rst`).
The chip should take the final revision with ECO 1 (`doc/integration.rst`).

Release 1.0 is commit `6e1ad92`, tagged `v1.0`: the base and the final
revision without ECO 1, each `SIGNOFF PASS` in its release run
(`runs/08_release.rst`).

All three levels are signed off: the whole sign-off runs ended in `SIGNOFF PASS
galium_acq: 30 passed`, `SIGNOFF PASS galium_acq_final: 30 passed` and
`SIGNOFF PASS galium_acq_final_eco1: 30 passed` (the last with `--record`,
`runs/09_eco1.rst`), and the project's own checks passed on each. The kit's DRC ran with its main
rules only, as a release of this size runs it, and density was not checked.

Open items:
- The cell count is about 83% above the requirements' estimate, and the bin
  count needs the customer's agreement (`runs/01_first_synthesis.rst`).
- Mutant survivors that change no output at the pins are argued, not proved,
  in `runs/04_bench_and_mutants.rst` and `runs/07_final_signoff.rst`.
- The final bench suspends the RTL's seed timing assertion while it forces a
  late window, because such a window's seed is applied after its sample by
  design.
- In the base and in the final revision as released in release 1.0, a record
  whose timing is far behind the sample count arms the first window late. Past
  about 510 samples late no offset is in range: the lanes stay busy until the
  24-bit sample index comes round (2^24 samples, about 122 ms) and the search
  then scores unrelated samples. A record far ahead leaves the engine waiting
  up to 61 ms with no search. ECO 1 removes both in the final revision; the
  base keeps them.
- ECO 1 could not close in place on the final revision's routed database:
  seven attempts ended with router markers or with setup missing by 3.3 ns
  (`runs/09_eco1.rst`). The ECO level is therefore laid out in full on the
  base's floorplan, as the final revision is, with the base's pins and
  outline held by its frozen table.
- ECO 1's weaknesses, listed in `runs/09_eco1.rst`: the frame-length writes
  land at a measured ring-to-core latency that the bench cannot see; the E3
  second coast has only 8 samples of margin; the model's timeout entries after
  a handoff differ from the RTL by 5 samples; the final bench's 12 runs take
  about 60 s, over sign-off's 40 s guideline.
- Scan capture has no constraint mode of its own, and the SRAMs cannot be
  reached by a chip-level memory BIST (`doc/integration.rst`).

The base RTL is frozen at commit `0c29311` and its outline with it: die
2,289.12 x 1,534.68 um, core 2,268.96 x 1,512.00 um. The final revision's
changes are the patches in `eco/`, which make applies to a copy of the
sources under `build/galium_acq_final/src`; its layout is a script on the
base's floorplan database.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the base's testbench with mutants and coverage through the sign-off
command, the reference model's cases, the base's flow through placement with
its own checks, the equivalence check of the placed netlist, the early
sign-off, the four-state reset check and the scan shift check; then the
final's bench through the sign-off command, its model cases, and its flow
through placement on the base's floorplan with the same checks. `.ci/run`
took 12 minutes (718 s) from a clean clone at the default 8 jobs, with the ECO level's bench and model cases. `make signoff`
rebuilds the three levels (base, final, final with ECO 1) from a clean checkout to GDS and views, runs the
project's own checks and the whole sign-off of each, the base first.

Every target takes `REVISION=base` (the default), `REVISION=final` or `REVISION=eco1`.

| Target | What it does |
|---|---|
| `make model` | reference model on its cases |
| `make bench` | testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, scan stitch |
| `make route` | clock tree, repair, global and detailed routing |
| `make gds` | final database and GDS, with the final's clock ECO |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make check-clocks` | insertion delay, macro lead and port register skew |
| `make check-views`, `make check-pins` | views read back and timed; pins against the base's |
| `make xcheck` | four-state simulation from reset |
| `make scan-check` | shift through every scan chain |
| `make latency` | handoff latency by step |
| `make utilization` | utilization at synthesis and after routing |
| `make worst-paths` | five worst setup and hold paths of the routed layout |
| `make signoff` | full rebuild and sign-off of all three levels |
| `make REVISION=eco1 eco1-in-place` | the in-place ECO 1 attempt on the final revision's routed database, for its record |

## Tools

The project needs these installed tools: the sign-off command `signoff`
(configured in `signoff/`), the team's synthesis, layout, simulation and
equivalence tools, OpenROAD for pictures and view parasitics, KLayout for the
GDS merge, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`. `tools/` holds
every file that names the team's tools, with their versions and which tool
runs each step.

## Documents

- `doc/specification.rst`: operation, arithmetic, interpolation, units, memories, clocking, floorplan and budgets
- `doc/interface.rst`: ports, records, status, replay, register ring, registers, shared resources and resets
- `doc/integration.rst`: pins, supplies, clocks, resets, scan, constraints and open items for chip integration
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
