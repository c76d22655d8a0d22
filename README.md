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
14 SRAM macros. It comes in eight revisions with the same outline, pins and
supply grid. The base is the first. The final revision adds three-point
interpolation of the detected peak over the bins and offsets beside it and
hands 12-bit fractional corrections to the predictor and the handoff record.
ECO 1 adds a second term to the coast target test, so that no first window is
armed late, a lost exit for a restored state far ahead of the sample count,
and the frame length held for each predictor command. It is made to both: the
final revision with ECO 1 (sign-off level `galium_acq_final_eco1`) and the
base with ECO 1 (`galium_acq_eco1`). The base and the final revision as
released keep the late-window hazard (specification, Coast entry). ECO 2 adds an at-speed
memory test of all 14 macros, started and read through the register ring,
and 44 clusters of spare cells to the base with ECO 1 (`galium_acq_eco2`,
`REVISION=base_eco2`), with no new pin. ECO 3 refuses a memory test start
while a replay is active (`galium_acq_eco3`). It was made in metal only on
the routed layout of the base with ECOs 1 and 2, with two of its spare
cells. ECO 4 mends three faults that every earlier revision keeps: a coast
after a handoff with a look-back of 0 now restores the pre-fade snapshot, a
frame that passes without a record runs one prediction, and `STATUS` is read
at the stage of the status pins. The window shift is held through track, so
that prediction seeds on time after a ring write of `WINDOW_SHIFT`. ECO 4 is
made to the base with ECOs 1 to 3 (`galium_acq_eco4`, `REVISION=base_eco4`)
and to the final revision with ECO 1 (`galium_acq_final_eco4`,
`REVISION=final_eco4`). Each is laid out in full on the base's floorplan
without the window shift hold, which then replaces one gate on the routed
database. Until the interpolation is qualified the chip
takes the base with ECOs 1 to 4, and the final revision needs ECOs 2 and 3
first (`doc/integration.rst`).

![Routed layout of the base with ECOs 1 to 4](doc/images/galium_acq_eco4_routed.png)

The picture is the routed base with ECOs 1 to 4, from the layout of its
recorded sign-off (`runs/21_window_shift_in_track.rst`).

## Targets and results

Figures are from the whole sign-off run of each level that wrote its row of
`runs/signoff.csv` (base and final: `runs/07_final_signoff.rst`; final with
ECO 1: `runs/09_eco1.rst`; base with ECO 1: `runs/11_base_eco1.rst`; base
with ECOs 1 and 2: `runs/17_base_eco2_eco.rst`; base with ECOs 1 to 3:
`runs/18_base_eco3.rst`; both levels with ECO 4: `runs/21_window_shift_in_track.rst`) unless
the last column names another run. The release 1.2 run read every figure of the first four levels
again (`runs/12_release_1_2.rst`).

| Target | Limit | Base | Final | Final with ECO 1 | Base with ECO 1 | Base with ECOs 1 and 2 | Base with ECOs 1 to 3 | Base with ECOs 1 to 4 | Final with ECOs 1 and 4 | Run |
|---|---|---|---|---|---|---|---|---|---| --- | --- |---|
| layout built from commit | | `6025967` | `6025967` | `99fd503` | `8add28d` | `add5179` | `02cbebf` | `6b98799` | `6b98799` | later commits change no layout input of the level |
| setup slack, `core_clk` 7.30 ns, slow corner, both modes | >= 0 | +0.149 ns | +0.056 ns | +0.197 ns | +0.122 ns | +0.057 ns | +0.057 ns | +0.090 ns | +0.041 ns | sign-off |
| hold slack, fast corner, both modes | >= 0 | +0.031 ns | +0.016 ns | +0.012 ns | +0.049 ns | +0.018 ns (slow corner +0.010 ns) | +0.018 ns (slow corner +0.010 ns) | +0.022 ns | +0.029 ns | sign-off |
| throughput | 136.9 samples per us | 136.99 | 136.99 | 136.99 | 136.99 | 136.99 | 136.99 | 136.99 | 136.99 | bench `test=workload,seed=1` |
| handoff latency | at most 112 cycles | 70 | 94 | 94 | 70 | 70 | 70 | 70 | 94 | bench `test=workload,seed=1` |
| memory test faults found | 100% | | | | | 100% (98 of 98) | 100% (98 of 98) | 100% (98 of 98) |  | bench `test=mbist,seed=10` |
| clock insertion delay, slow corner, on sign-off's parasitics | at most 3.0 ns | 2.951 ns | 3.033 ns (over) | 3.097 ns (over) | 3.017 ns (over) | 2.997 ns | 2.997 ns, the tree of the base with ECOs 1 and 2 | 2.639 ns | 2.769 ns | `make check-clocks` on the views' extraction, `runs/21_window_shift_in_track.rst`; the three misses are listed in `signoff/pending` |
| macro clock lead over their registers, on sign-off's parasitics | at least 0.7 ns | 1.021 ns | 0.990 ns | 0.940 ns | 1.027 ns | 1.020 ns, BIST clock pins included | 1.020 ns, BIST clock pins included | 0.872 ns, BIST clock pins included | 0.829 ns | `make check-clocks`, `runs/21_window_shift_in_track.rst` |
| static IR drop per rail, at the assumed TopMetal2 crossings | 3% | 0.149% | 0.111% | 0.111% | 0.160% | 0.111% | 0.111% | 0.114% | 0.129% | sign-off |
| power at the workload | | 41.3 mW | 45.1 mW | 45.7 mW | 41.3 mW | 44.5 mW | 44.5 mW | 44.4 mW | 44.1 mW | sign-off |
| power and IR drop of a memory test run | 3% | | | | | 124.4 mW, 0.134% |  |  |  | sign-off `power` and `ir`, `signoff/galium_acq_eco2_mbist_power.toml` |
| outline (die area) | 3,512,000 to 3,514,000 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | 3,513,067 um2 | sign-off goal |
| pins and outline against the base | unchanged | | 0 differences | 0 differences | 0 differences | 0 differences | 0 differences | 0 differences | 0 differences | sign-off `frozen`, `make check-pins` |
| utilization at synthesis, flip-flops at scan size | about 51% base, 55% final | 51.0% | 53.6% | 53.8% | 51.3% | 52.4% | 52.4% | 52.6% | 54.0% | `make utilization` |
| utilization routed, without fill | | 56.4% | 59.6% | 59.9% | 56.9% | 58.8% | 58.8% | 59.1% | 59.9% | `make utilization` |
| band density after placement | below about 70% | 62.6% | 66.4% | 67.3% | 62.7% | 65.2% | 65.2% (cells of the base with ECOs 1 and 2) | 65.7% | 67.7% | `make check-floorplan`, release 1.2 run; the base with ECOs 1 and 2 in its layout run (run record Base with ECOs 1 and 2) |
| band density routed | | 64.8% | 69.6% | | | 68.0% | 68.0% | 68.4% | 70.4% | on the routed DEF: the base and the final in the run record Final revision layout, the base with ECOs 1 and 2 in its layout run; no record gives the two levels with ECO 1 alone |
| lane channels after placement | at most 78% in the base with ECOs 1 and 2 | | | | | 73.9%, 73.1% | 77.4%, 77.8% routed | 73.9%, 74.8% | 65.4%, 69.8% | `make check-floorplan` |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | clean | clean | sign-off |
| coverage, lines and branches | 90% | 99.09%, 98.84% | 99.26%, 99.02% | 99.27%, 99.03% | 99.11%, 98.86% | 99.23%, 99.03% | 99.23%, 99.03% | 99.24%, 99.03% | 99.28%, 99.04% | sign-off |
| mutants, all and control | 85%, 70% | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | release 1.1 run (`runs/10_release_1_1.rst`) for the first three; the base reads 16 of 20 control in a run where sign-off does not set mutant 108 aside, as in the base with ECO 1's recorded run (`runs/11_base_eco1.rst`) |

| Size | Base | Final | Final with ECO 1 | Base with ECO 1 | Base with ECOs 1 and 2 | Base with ECOs 1 to 3 | Base with ECOs 1 to 4 | Final with ECOs 1 and 4 |
|---|---|---|---|---|---|---|---|---|
| requirements' estimate | 30,500 cells | 33,000 cells | 33,000 cells | 30,500 cells | 30,500 cells | 30,500 cells | 30,500 cells | 33,000 cells |
| planned size | 55,930 cells | about 60,000 cells | about 60,000 cells | about 56,270 cells | at most 64,000 cells | at most 64,000 cells | at most 64,000 cells | about 60,000 cells |
| synthesized | 55,930 cells | 59,499 cells | 59,849 cells | 56,356 cells | 57,357 cells | 57,384 cells | 57,637 cells | 60,190 cells |

The planned size is the base's measured count, because one energy macro per
bin holds `BINS` at 8, where each bin costs about 2,670 cells against the
estimate's budget (`runs/01_first_synthesis.rst`). The final's adds the
interpolation, and ECO 1 adds about 400 cells to either. ECO 2's memory test
adds about 1,000 at synthesis, and its 1,056 spare cells are added in layout. ECO 4 adds about
250 cells to the base with ECOs 1 to 3 and about 340 to the final revision
with ECO 1. The two levels with ECO 4 are laid out from their netlists
without the window shift hold (57,576 and 60,186 cells), in which one gate is
then replaced.

## Status

Both levels with ECO 4 are made and signed off with the window shift held
in track. Their whole sign-offs with `--record`, from one clean clone of
`6b98799` beside the locked limits with an empty build folder, ended in

    SIGNOFF PASS galium_acq_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS galium_acq_final_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

(`runs/21_window_shift_in_track.rst`). The three window shift cases fail on
`seed_on_time` on the ECO 4 RTL before the hold, with the new bench and
model, in both revisions. Each level's layout is its ECO 4 layout without
the hold, equal byte for byte to that record's (`runs/20_eco4.rst`), with
one gate replaced on the routed database and four nets routed again. Laid
out in full, the final left 41 gcell edges over at global routing and the
base missed setup by 0.200 ns on its views' parasitics. Clock insertion on
sign-off's parasitics is 2.639 ns and 2.769 ns. No release has been run
since release 1.3, so no new tag is set and the released revisions are
those of release 1.3.

The base with ECOs 1 to 3 was signed off with `--record` (`SIGNOFF PASS
galium_acq_eco3: 30 passed`, `runs/18_base_eco3.rst`) but never released.
The base with ECOs 1 to 4 takes its RTL and is laid out in full, so that
level and its metal-only ECO scripts (`flow/base_eco3`) are no longer part
of `make signoff` or CI; they run at commit `e033a36`.

Release 1.3 adds the base with ECOs 1 and 2. The four earlier levels ended in
`SIGNOFF PASS` with the release bars from a clean checkout of `d6d7b7a`
beside the locked limits. Rebuilt with the scripts of the release commit,
their final layouts, netlists and parasitics are equal byte for byte to that
run's (`runs/16_release_1_3.rst`). The new level's layout first missed hold
at the slow corner on 9 endpoints (-0.011 ns) and the 0.7 ns macro lead on
its BIST clock pins (`runs/15_base_eco2.rst`). Two ECO stages on its routed
database move each BIST clock pin onto its functional pin's clock leaf and
pad hold where sign-off's own parasitics read under 0.015 ns (15 delay
cells). Its whole sign-off with `--record` from a clean clone then ended in
`SIGNOFF PASS galium_acq_eco2: 30 passed` (`runs/17_base_eco2_eco.rst`), and
its release run from a clean checkout beside the locked limits in `SIGNOFF
PASS galium_acq_eco2: 31 passed` (`runs/16_release_1_3.rst`). Release 1.3 is
commit `2bd6578`, tagged `v1.3`. The new level's global routing leaves 11
to 13 gcell edges over, within an allowance of 20 that only this level has,
and detailed routing ends clean.

Release 1.2 is commit `4234a4f`, tagged `v1.2`: the base, the final revision,
the final revision with ECO 1 and the base with ECO 1 (sign-off level
`galium_acq_eco1`), each `SIGNOFF PASS` in its release run from a clean
checkout (`runs/12_release_1_2.rst`). It adds the base with ECO 1 to the
three levels of release 1.1. A later commit adds two checks to the base with
ECO 1's bench (`runs/13_base_eco1_second_draw.rst`); that level's whole
sign-off with the release bars on it ended in `SIGNOFF PASS galium_acq_eco1`,
and its layout is the release's.

The base with ECO 1 could not be made in place on the base's routed
database: three attempts routed or nearly routed but missed setup by 2.7 to
3.0 ns on the patch's own paths, and the third pushed clock insertion to
3.030 ns (`runs/11_base_eco1.rst`). Two later attempts sized the patch's
cells on the extracted wires after each route: the first left 11 router
shorts, the second reached setup -0.126 ns and hold +0.022 ns but clock
insertion 3.087 ns, over the 3.0 ns limit (`runs/14_live_count_checks.rst`).
Those slacks are the flow's own timing, before routing in the first two
attempts and on the flow's extraction after routing in the others. That
extraction has no corner scale on the capacitance, and on the signed-off
layouts it reads setup about 0.2 to 0.3 ns better than sign-off.
The level is therefore laid out in full
on the base's floorplan, as the final revision with ECO 1 is, with the
base's pins and outline held by its frozen table. Its whole sign-off with
`--record` ended in `SIGNOFF PASS galium_acq_eco1`.

Release 1.1 is commit `1f3a2af`, tagged `v1.1`: the base, the final revision
and the final revision with ECO 1, each `SIGNOFF PASS` in its release run
(`runs/10_release_1_1.rst`). Release 1.0 is commit `6e1ad92`, tagged `v1.0`:
the base and the final revision without ECO 1 (`runs/08_release.rst`).

The kit's DRC runs with its main rules only, as a release of this size runs
it, and density was not checked.

Open items:
- Clock insertion on sign-off's parasitics misses 3.0 ns on three released
  levels: the final revision (3.033 ns), the final revision with ECO 1
  (3.097 ns) and the base with ECO 1 (3.017 ns). They are kept as released
  and listed in `signoff/pending`; the levels with ECO 4 replace them.
- ECO 4: the model runs a missed frame's prediction at the due sample and
  does not model the predictor's busy time, which only records far behind
  the count could expose; no case checks that snapshots written after a
  missed frame lie on the grid for a later restore; the base's `STATUS`
  case places its reads by two measured constants (read landing 39 and lost
  exit 27 cycles), settled only as a pair. The final revision with ECOs 1 and 4 meets setup by
  0.041 ns. The mutants that survive in both levels are those of the
  earlier levels (a lane's `read_issue` reset, the NCO's `derot_valid` reset
  and two bits of a lane's gate enable), argued as before, not proved
  (`runs/20_eco4.rst`). The window shift ECO finds its gate by name in each
  level's start netlist, so a later change to either netlist needs a new
  layout. The handoff case writes over a search shift of 100, not the filed
  439 (`runs/21_window_shift_in_track.rst`).
- The levels without ECO 4, the released ones among them, read the window
  shift in track at each command. By reasoning, a write that lowers it can
  put the next update's seed behind the sample count when the record comes
  late in its interval. No case was run for it.
- CI runs the early sign-off on the base and the final revision only, on
  their placed DEFs, and not on the later levels.
- The flow's own timing has no setup repair on sign-off's parasitics. On the
  base with ECOs 1 to 4 laid out in full with the window shift hold it read
  setup 0.406 ns better than the views' parasitics, which missed by
  0.200 ns.
- Base with ECOs 1 to 3 (not built at this commit): the bench case shows the start accepted during a
  held replay on the base with ECOs 1 and 2, but none of the further effects
  that the plan expected, because a coast entry truncates the replay; the
  12 runs take 38.8 to 44.4 s against sign-off's 40 s guideline (42 s in the recorded run); the walking
  faults cover each bit of the two snapshot macros with one value only; the
  model's refusal rests on the bench taking the replay's last beat; five
  smaller checks of the new case were not seen to fail, and a bad copy
  that never raises `replay_truncate` passed the case; the equivalence
  check given an unchanged netlist ended inconclusive, not with a trace; the
  placement estimate read the start path 0.55 ns better than the routed
  result (`runs/18_base_eco3.rst`).
- Base with ECOs 1 and 2: mutant 28 (one bit of a station's compare)
  survives in that level's bench, and the bench of the base with ECOs 1 to 3
  catches it (`runs/18_base_eco3.rst`); spare cells stand in the band only, none in
  the snapshot channel (specification, Memory test and spare cells); the
  hold ECO leaves +0.010 ns at the slow corner and the BIST clock move took
  setup from +0.118 to +0.057 ns, both met with little in hand.
- The cell count is about 83% above the requirements' estimate, and the bin
  count needs the customer's agreement (`runs/01_first_synthesis.rst`).
- Mutant survivors that change no output at the pins are argued, not proved,
  in `runs/04_bench_and_mutants.rst` and `runs/07_final_signoff.rst`.
- A second draw of mutants on the base with ECO 1 (`--seed 2`) missed the
  85% bar with 25 of 30; two new checks in that level's bench raised it to
  27 of 30 (`runs/13_base_eco1_second_draw.rst`). Of the survivors left,
  13 toggles a select bit every cycle and is argued to be unseen because
  the lanes answer after an even number of cycles, 24 needs a search after
  2^21 samples, and 31 and 93 are argued; none is proved.
  The base's and the final revisions' benches do not carry the new checks.
- The late-window runs of the final revision and of every level with ECO 1
  suspend assertions around a late seed, because such a window's seed is
  applied after its sample by design and `seed_on_time` fails there. The
  bench that sign-off runs may not name an assertion inside the design, and
  sign-off's simulator reads no list in an assertion control, so there the
  bench switches off every concurrent assertion of the design for those
  spans: `seed_on_time`, `arm_lanes_idle`, `replay_from_frozen`,
  `handoff_after_reseed`, `no_record_in_reset`, `peak_bin_agrees` and, in
  the final revisions, `lowest_offset_zero`. The immediate assertions of
  the predictor, control, capture and memory wrappers stay on.
  `make bench-assertions` runs every bench run of a level in the make
  targets' simulator with a probe that turns the others on again and keeps
  `seed_on_time` alone off; there every run of every level passes.
- The base and the final revision as released keep the late-window hazard. A
  record whose timing is far behind the sample count arms the first window
  late. Past about 510 samples late no offset is in range: the lanes stay
  busy until the 24-bit sample index comes round (2^24 samples, about 122 ms)
  and the search then scores unrelated samples. A record far ahead leaves the
  engine waiting up to 61 ms with no search. Both revisions with ECO 1 remove
  both faults.
- Neither ECO 1 closed in place on its predecessor's routed database
  (`runs/09_eco1.rst`, `runs/11_base_eco1.rst`); both are laid out in full on
  the base's floorplan.
- When an RTL assertion fails, sign-off's simulator stops at once and runs no
  final block, so there the bench ends with the simulator's error and no
  verdict line. The simulator of the make targets prints `BENCH FAIL`.
- ECO 1's bench weaknesses: the frame-length writes land at a measured
  ring-to-core latency that the bench cannot see at the pins; the E3 second
  coast has 8 samples of margin in the final revision and 32 in the base;
  the base's late-window run places its two held-sample boundary coasts by
  measured cycle offsets from the coast entry (`runs/14_live_count_checks.rst`);
  the final bench's 12 runs take about 60 s, over sign-off's 40 s
  guideline (the base with ECO 1's take 22 s).
- Scan capture has no constraint mode of its own, and in the revisions
  without ECO 2 the SRAMs cannot be tested (`doc/integration.rst`).

The base RTL is frozen at commit `0c29311` and its outline with it: die
2,289.12 x 1,534.68 um, core 2,268.96 x 1,512.00 um. The later revisions'
changes are the patches in `eco/`, which make applies to a copy of the
sources under `build/<level>/src`; their layouts are scripts on the base's
floorplan database. The two levels with ECO 4 are laid out from a second copy
without their shift patches (`build/<level>/src_start`).

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs in four lanes side by side. The first runs the base's testbench with
mutants and coverage through the sign-off command. The second runs the
reference model's cases and the base's flow through placement with its own
checks, the equivalence check of the placed netlist, the early sign-off, the
four-state reset check and the scan shift check, and then the final's flow
through placement on the base's floorplan with the same checks. The other two
run the bench through the sign-off command, the model cases and
`make bench-assertions` of the final revision, both revisions with ECO 1,
the base with ECOs 1 and 2 and both levels with ECO 4. Sign-off keeps 8 jobs
and the layout 8 threads, and the placed databases and figures equal those of the parts run one after another.
The exception is the analysis that sets mutants aside, which stops at a CPU
time limit. Beside the other lanes the mutant on the reset of `peak.valid`
can run out of time and survive instead of being set aside, which leaves 16
of the 20 control mutants caught against 17 (the bar is 14).
`.ci/run` passed in 524 s from a clean clone of `6b98799` with an empty
HOME, under `nice -n 5` beside a whole sign-off at `-j 4`, with 17 of 20
control mutants caught. Before the lanes it took 1,383 s at `2f84301` with
the machine otherwise idle.
`make signoff` rebuilds the seven levels
(base, final, final with ECO 1, base with ECO 1, base with ECOs 1 and 2,
base with ECOs 1 to 4, final with ECOs 1 and 4) from a clean checkout to GDS
and views, runs the project's own checks and the whole sign-off of each. The
base's layout and views come first. Each level is then prepared in turn
(layout, views, own checks) and signed off after the level before it, so that
one sign-off runs at a time beside the next level's preparation: four
sign-offs side by side ran out of the machine's 48 GB. A release runs it as
`make signoff SIGNOFF_FLAGS=--release JOBS=7`, which with the layout's 8
threads keeps 15 cores busy. A level whose `make check-clocks` misses stops
the run unless `signoff/pending` lists the miss.

Every target takes `REVISION=base` (the default), `REVISION=final`,
`REVISION=eco1` (the final revision with ECO 1), `REVISION=base_eco1` (the
base with ECO 1), `REVISION=base_eco2` (the base with ECOs 1 and 2),
`REVISION=base_eco4` (the base with ECOs 1 to 4) or `REVISION=final_eco4`
(the final revision with ECOs 1 and 4). `REVISION=base_eco3` (the base with
ECOs 1 to 3, whose `make gds` runs the metal-only ECO on the base with ECOs
1 and 2's routed layout) and its targets `metal-eco` and `eco-picture` work
at commit `e033a36`.

| Target | What it does |
|---|---|
| `make model` | reference model on its cases |
| `make bench` | testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, grid, scan swap, placement, scan stitch |
| `make route` | clock tree, repair, global and detailed routing |
| `make gds` | final database and GDS, with the later levels' clock slew repair and, for the base with ECOs 1 and 2 and the base with ECOs 1 to 4, the BIST clock and hold ECO stages on the routed database, and for both levels with ECO 4 the window shift ECO on the routed database |
| `make views` | GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make check-clocks` | insertion delay, macro lead and port register skew, on sign-off's parasitics |
| `make check-views`, `make check-pins` | views read back and timed; pins against the base's |
| `make xcheck` | four-state simulation from reset |
| `make scan-check` | shift through every scan chain |
| `make latency` | handoff latency by step |
| `make utilization` | utilization at synthesis and after routing |
| `make worst-paths` | five worst setup and hold paths of the routed layout, on the flow's own extraction, which has no corner scale on the capacitance and so reads setup better than sign-off (about 0.3 ns on the base with ECOs 1 and 2) |
| `make REVISION=base_eco2 spare-picture` | the spare clusters over the placed base with ECOs 1 and 2 |
| `make REVISION=base_eco4 eco-picture`, `make REVISION=final_eco4 eco-picture` | the gate and the nets of the window shift ECO |
| `make REVISION=base_eco3 metal-eco`, at `e033a36` | the metal-only ECO 3 and its timing at every corner, before and after routing its nets, on parasitics scaled as sign-off scales them |
| `make REVISION=base_eco3 eco-picture`, at `e033a36` | the spare cells used and the nets routed again by ECO 3 |
| `make bench-assertions` | every bench run in the make targets' simulator, with `seed_on_time` alone off through the late windows |
| `make signoff` | full rebuild and sign-off of all seven levels |
| `make REVISION=eco1 eco1-in-place` | the in-place ECO 1 attempt on the final revision's routed database, for its record |
| `make REVISION=base_eco1 base-eco1-in-place` | the in-place ECO 1 attempt on the base's routed database, for its record |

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
