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
about 56,000 cells and 14 SRAM macros.

![Routed layout](doc/images/galium_acq_routed.png)

## Targets and results

Figures come from the whole sign-off run with `--record` on the routed
layout built from commit `07a03a1` (recorded in `runs/signoff.csv` and
`runs/05_first_signoff.rst`)
unless the last column names another run; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack, `core_clk` 7.30 ns, slow corner, both modes | >= 0 | +0.149 ns | sign-off |
| hold slack, fast corner, both modes | >= 0 | +0.031 ns | sign-off |
| throughput | 136.9 samples per us | 136.99 | bench `test=workload,seed=1` |
| handoff latency | at most 112 cycles | 70 | bench `test=workload,seed=1` |
| clock insertion delay, slow corner | at most 3.0 ns | 2.86 ns | project clock check |
| macro clock lead over their registers | at least 0.7 ns | 1.00 ns | project clock check |
| static IR drop per rail, fed at the assumed TopMetal2 crossings | 3% | 0.15% (1.79 mV) | sign-off |
| utilization of the base | 51% at synthesis | 51.0% (71.1% routed, with tree, repair and fill) | floorplan report |
| band density after placement | below about 70% | 62.9% | first placement |
| DRC, LVS, antennas, routing | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.0% and 98.5% | sign-off |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off |
| cells | about 30,500 (estimate) | 55,930 synthesized | synthesis |

## Status

The base revision is signed off: the whole sign-off run on its routed layout
ended in `SIGNOFF PASS galium_acq: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, and the project's own checks passed. The kit's DRC ran
with its main rules only, as a release of this size runs it. The cell count
(83% above the requirements' estimate) and the bin-count decision are
explained in `runs/01_first_synthesis.rst`, and five mutant survivors that
change no output at the pins are listed in `runs/04_bench_and_mutants.rst`.
The final revision (peak interpolation) is not built yet.

The RTL is frozen at commit `0c29311`. Any later RTL change needs a reason
from a report, a review or a failing test, given in its commit message. The
outline is frozen with it: die 2,289.12 x 1,534.68 um, core 2,268.96 x
1,512.00 um.

The block is flat, so sign-off's timing of the block is its flat timing.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the testbench with mutants through the sign-off command, the
reference model's cases, the flow through placement with its own checks,
the equivalence check of the placed netlist against the RTL, the early
sign-off on the placed DEF, the four-state reset check and the scan shift
check. `make signoff` rebuilds everything to GDS and runs the whole sign-off.

| Target | What it does |
|---|---|
| `make model` | reference model on `tests/cases` |
| `make bench` | testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, scan stitch |
| `make route` | clock tree, repair, global and detailed routing |
| `make gds` | final database and GDS |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make xcheck` | four-state simulation from reset |
| `make scan-check` | shift through every scan chain |
| `make signoff` | full rebuild and sign-off |

## Tools

The project needs these installed tools: the sign-off command `signoff`
(configured in `signoff/`), the team's synthesis, layout, simulation and
equivalence tools, OpenROAD for pictures, KLayout for the GDS merge, Verilator
and the IHP SG13G2 PDK under `$PDK_ROOT`. `tools/` holds every file that names
the team's tools, with their versions and which tool runs each step.

## Documents

- `doc/specification.rst`: operation, arithmetic, units, memories, clocking, floorplan and budgets
- `doc/interface.rst`: ports, records, status, replay, register ring, registers, shared resources and resets
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them
- `runs/runs.rst`: the table of runs, with a record of each run that decided something
