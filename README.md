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

Figures are from commit `HEAD` of this file's last change and the runs named
in the last column; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at the slow corner, `func` | 7.30 ns, setup slack >= 0 | see the sign-off table below | |
| throughput | 136.9 samples per us | 136.99 | bench `test=workload,seed=1` |
| handoff latency | at most 112 cycles | 70 | bench `test=workload,seed=1` |
| clock insertion delay | at most 3.0 ns | 2.42 ns | first routing |
| macro clock lead over their registers | at least 0.7 ns | 0.80 ns | first routing |
| utilization of the base | 51% at synthesis | 51.0% (54.9% placed) | first placement |
| band density after placement | below about 70% | 62.9% | first placement |
| static IR drop per rail | 3% | see the sign-off table | |
| cells | about 30,500 (estimate) | 55,825 | first synthesis |

## Status

The base revision is placed, routed and streamed to GDS from committed
scripts, and is not signed off. Only `SIGNOFF PASS` from the sign-off command
counts as sign-off, and every open item stands in `signoff/pending` with its
figure. The final revision is not built yet.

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
