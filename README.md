# KPB kurtosis and pulse-blanking detector

KPB is the four-beam kurtosis and pulse-blanking detector of a spaceborne
L-band radiometer's polarimetric processor, in IHP SG13G2 at 136 MHz. It blanks
radio-frequency interference pulses in the V and H samples of four beams, with
guards on both sides, and adds the moments and cross-correlations of clean
256-sample windows into ping-pong moment banks that a host reads over
AHB-Lite. The design has two levels: the beam partition `kpb_beam`, hardened
once and placed four times, and the top `kpb_top` with eight moment banks.

The specification is `doc/plan.rst`, the ports, registers and test protocol
are in `doc/interface.rst`, the review findings in `doc/design_review.rst`,
the testbench and own checks in `doc/verification.rst`, and the notes for
chip integration in `doc/integration.rst`. Run records are in `runs/`. The
RTL was frozen at commit 8157cbe. Two top changes called for by the sign-off
timing report followed at commit 585f9f0, and the engine and bank fetch
change of release 1.2 at commit 1c098cc (plan, sections 5.3 and 9; sixth
review).

![Top level after routing and its ECO, run release-1.2](runs/top_route.png)

## Targets and results

Figures are from run `release-1.2` unless the row names another run. That
run is one `make signoff` of commit 49a5647, the release 1.2 commit, from a
clean checkout with an empty build folder and the locked limits beside it,
on 8 threads (`runs/release_1_2.rst`). Run `top-route-14g` is the dev build
of main's ECO after the release commit (`runs/kpb_top_route14.rst`); only
sign-off's parasitics, slack and clocks checks and both flat timings were
run on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | `release-1.2`, sign-off testbench `test=workload` |
| Decision latency | at most 10 cycles | 8 cycles, every beam | `release-1.2`, gate level |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | `release-1.2`, gate level |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` PASS | `release-1.2` |
| Partition setup / hold | slack ≥ 0 | +0.340 / +0.057 ns | `release-1.2`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `slack` alone, 30 checks pass; `--release` the same | `release-1.2` |
| Top setup, slow corner | slack ≥ 0 | −0.098 ns, one path from `hwdata[5]` (listed in `signoff/pending`); +0.157 ns on `top-route-14g` | `release-1.2`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.101 ns | `release-1.2`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.077 / 0.389 ns at slow, slew 65 ps | `release-1.2`, sign-off |
| Top electrical, routing, LVS, DRC, antenna | clean | clean: electrical, routing, LVS, DRC and antenna pass | `release-1.2`, sign-off |
| Antenna rule at the partition inputs | checked | checked by the top's sign-off from the partition LEF's gate areas | `release-1.2`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `release-1.2`, sign-off |
| Flat timing, Liberty 0.1.3 | slack ≥ 0, both modes and corners | fail: setup −0.098 ns at 1 endpoint, hold +0.089 ns; +0.157 / +0.089 ns on `top-route-14g` | `release-1.2`, `make flat-timing` |
| Flat timing, Liberty 0.1.4 | slack ≥ 0, both modes and corners | fail: setup −0.242 ns at 14 endpoints from `hwdata`, hold +0.037 ns; +0.034 / +0.037 ns on `top-route-14g` | `release-1.2`, `make flat-timing-kit-lib` |
| Engine 0 adder, 0.1.3 / 0.1.4 | slack ≥ 0 | +0.791 / +0.536 ns (was +0.047 / −0.156 ns) | `release-1.2`, flat timing |
| Bank fetch response, 0.1.3 / 0.1.4 | slack ≥ 0 | +1.272 / +1.163 ns (was +0.054 / −0.087 ns) | `release-1.2`, flat timing |
| Boundary clock skew | 0.3 ns | pass: −0.226 to +0.207 ns at slow, −0.144 to +0.143 ns at fast | `release-1.2`, `make flat-timing` |
| Useful skew | no ECO pad ahead of a clock pin for setup | `ECO useful skew pads: 0` | `release-1.2`, ECO log |
| Partition and port budgets | slack ≥ 0 | all met but the AHB-Lite inputs (setup −0.098 ns) | `release-1.2`, `make budgets` |
| Standby power | at most 15% of full load | 13.71% (26.576 of 193.854 mW) | `release-1.2`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `release-1.2`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, 13 of 13 chains (kpb_beam 2, kpb_top 11), both final netlists | `release-1.2`, `make scan-shift` |
| Four-state reset check | no unknown control output | pass | `release-1.2`, `make xcheck` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS, within 0.003 ns at slow, typical and fast | `release-1.2`, `make views-check` |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `release-1.2`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | commit 1c098cc, `make mutants` |
| Cells (estimate 82,000) | | 109,494 after synthesis | commit 1c098cc, synthesis |

## Releases

**Release 1.2** is commit 49a5647, and it is not signed off. `make
signoff` of that commit from a clean checkout gave SIGNOFF PASS at `kpb_beam` and SIGNOFF FAIL at `kpb_top` on its `slack` check alone, and a summary table that fails on that run and on both flat timings, with every other step passing; `signoff run --release` gave SIGNOFF PASS at `kpb_beam` and the same single failure at `kpb_top` (`runs/release_1_2.rst`). The engine
adder and the bank fetch, which release 1.2 was made for, meet on both
Liberty revisions with margin and without useful skew. One AHB input path,
from `hwdata[5]` to `u_config.shadow_a_min[8]`, misses setup by 0.098 ns
with the platform's Liberty and by 0.242 ns with the PDK's, because a
0.77 ns hold delay cell from the clock tree stage sits behind the input and
the ECO's legalization and route of its resized cells took 0.31 ns more
than its sizing allowed for. Commit a367404 on main, after the release
commit, sizes the fabric clock's paths for that: on its dev build
(`top-route-14g`) sign-off's slack and clocks checks pass and flat timing
passes on both revisions, but no clean `make signoff` of it has been run,
so it is not a release. `signoff/pending` lists the three misses.
Commits after 49a5647 change records, documents, the ECO's self-test
target and that ECO script.

**Release 1.1** is commit 134df12, and it is signed off: `make signoff` of
that commit from a clean checkout gave SIGNOFF PASS at both levels and a
passing summary table, and `signoff run --release` gave SIGNOFF PASS at
both levels on the same build (`runs/release_1_1.rst`). It builds from its
commit. Its setup margin at `u_engine0.low_sum[25]` rests on two
useful-skew pads, and the PDK's Liberty 0.1.4 reads −0.156 ns there.

**Release 1.0** is commit 802fbd0, and it is not signed off. The partition
gave SIGNOFF PASS, but the top failed the sign-off checks slack, clocks,
electrical and record, and the project's flat timing, boundary clock skew
and standby checks failed too (run `top-route-11`).

## Closed and open

Closed: the specification, interface, test protocol and six review rounds;
the RTL of both levels with the three changes after the freeze; the
reference model, the self-checking testbench (eight runs, all passing, held
unchanged for release 1.2) and the engine's unit testbench; mutation
testing and coverage (both in CI); the Icarus four-state reset check;
constraints of both levels in modes `func` and `shift`; the ECO's plan
check, derated target and port delay reference (review cases G2, G3 and
G11), with no useful skew; the partition LEF's antenna figures, which the
top's antenna check now covers; release 1.2's clean build with the
partition signed off (SIGNOFF PASS at `kpb_beam`, also with `--release`).

Open: `signoff/pending` lists the top's setup miss at the AHB input path in
release 1.2, and the two flat timings that read it. Main's ECO meets it on
a dev build, and a clean `make signoff` of main is the next step. The
integration notes carry release 1.2's figures and list these items
(section 10). Other weaknesses follow.

## Known weaknesses

- The ECO's first clock pass is planned on one fixed pad delay and ended
  up to 0.57 ns from its plan on the database of the engine change, so its
  plan check stops only beyond 0.60 ns; the second pass, which corrects it,
  is held to 0.30 ns (within 0.15 ns there). A second pass planned on
  twice the pad delay stays within 0.28 ns and passes its check, so the
  self-test runs the first pass. The check reads each edited net with its
  extracted capacitance but no resistance.
- The ECO times both corners in one session, so its port delays refer to
  the register nearest the mean at both corners, where sign-off chooses
  one for each corner.
- The ECO's repair part times setup with the PDK's Liberty 0.1.4 and hold
  with the platform's 0.1.3. The two revisions differ in some timing arcs
  (`a21o` B1, `mux2` S, `mux4` S0 and S1), which the timer warns of
  (STA-1111) and may leave untimed at one corner in the ECO.
- The ECO's timer reads resized and new cells' nets without the route that
  its own legalization and route give them: 0.31 ns on the AHB input path
  of release 1.2. Main's ECO sizes the fabric clock's paths with 0.30 ns of
  extra uncertainty for it; the sample clock's paths have no such margin.
- A register that the clock part cannot reach through its clock cell's pads
  gets pads at its own clock pin (4 at `u_config.shadow_combine[1]` in
  release 1.2), for the fabric clock's port skew, not for setup. Its hold
  repair then delays that register's inputs, which are shared with others.
- The fabric clock's target is its single latest register less 0.40 ns,
  and its branch to `u_config` is not rebuilt; every other branch is padded
  up to it.
- The clock pads sit where a delay is shared most, which puts some ahead of
  clock gates, on the clock that runs in standby.
- The repair on global-route parasitics runs at the end of the clock tree
  stage on a route of its own, which the routing stage then replaces; the
  flow's own repair after global routing stays off.
- The ECO stage keeps the rebuffer chains of its setup repair: removing
  them stopped its route with a router error (GRT-0703).
- The engine's adder is a carry chain of about 33 gates: a hand-written
  prefix adder did not survive synthesis with the area script (review case
  H2). It meets with +0.536 ns at the slow corner with Liberty 0.1.4.
- The engine's unit test found two outcomes outside its contract, which no
  test checks: a pair read of the bank being written, across the slot's
  first write, returns 0 for the odd word, and records into one slot a few
  cycles apart are written rather than added.
- Two engine mutants survive the sign-off testbench, which is held
  unchanged for this release; the engine's unit test catches both. Two
  partition mutants survive, with the reasons in `doc/verification.rst`.
- The partition LEF's antenna figures are the largest gate and diffusion
  area of each cell pin's default model; no partial metal area is given,
  and outputs get no gate area.
- The testbench takes its latency figures from beam 0 alone; the gate-level
  latency check measures every beam.
- The gate-level simulations have no delays, so glitch power is not in the
  standby figures.
- The scan order check reads the expected order from the same database as
  the simulated netlist, and it injects faults only in the partition's
  netlist.
- The path from each partition's `busy` to its root clock gate runs against
  the partition's whole clock latency.
- Sign-off's notes name what its checks left out: metal density in the DRC
  of both levels, the PDK's extra DRC rules in the `--release` runs
  (skipped there above 10,000 cells, run in `make signoff`) and equivalence
  with `scan_en` high and the scan outputs.
- The smoke simulation of `tests/top/run.sh`, which is not part of CI,
  fails on main before and after the engine change (first `win_start` in
  cycle 3, expected 2, then a time-out), and was not mended.
- `make scan-shift` and `make tm2-spacing` list final databases as
  prerequisites, so a changed flow input starts the flow again from them.

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff` (only its SIGNOFF PASS counts as sign-off), Verilator, Icarus
Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts, KLayout, and the IHP
SG13G2 kit with its SRAM macros, SymbiYosys with Z3 for the mutant
proofs. Layout pictures need `xvfb-run`.

## Build and test

    make ci              # the test command: bench, mutants, coverage, checks, flow to placement
    make beam-final      # partition to GDS, and its routed views
    make top-final       # top to GDS
    make top-eco         # ECO on the routed top (two clock passes, then repair), the database that sign-off reads
    make top-eco-selftest     # the clock part's plan check must stop a plan on twice the pad delay
    make signoff-beam    # whole sign-off run of the partition
    make signoff-top     # whole sign-off run of the top (needs the partition's)
    make signoff         # every build, both sign-off runs and the own checks, one summary table
    make views           # hand-off views of both levels into build/views
    make views-check     # top LEF against the netlist, top model against flat timing
    make pin-order       # doc/pins.rst from the final databases
    make budgets         # partition boundary and top port budgets with their slack
    make budgets-doc BUDGET_RUN=name   # doc/budgets.rst, the notes' budget tables, from that report
    make flat-timing     # timing across both levels from the sign-off netlists and SPEF
    make flat-timing-kit-lib  # the same with the PDK's standard-cell Liberty 0.1.4, a step of make signoff
    make stage-timing STAGE=5_1_grt STAGE_LIB=kit   # probe of the top's setup before routing
    make top-place-png   # runs/top_place.png, the placed top with its standard cells drawn
    make standby-power   # standby against full-load power, gate level
    make gate-latency    # decision and west-to-east latency of every beam, gate level
    make tm2-spacing     # TopMetal2 spacing rule TM2.bR on both GDS files
    make scan-shift      # scan shift simulation of the final netlists, chain order checked
    make mutant-proofs   # equivalence proofs of surviving mutants
    bash tb/run.sh       # testbench runs alone

Each own check has a self-test target that must see it fail on a bad input
(`flat-timing-selftest`, `top-eco-selftest`, `standby-power-selftest`, `gate-latency-selftest`,
`tm2-selftest`, `scan-shift-selftest`, `views-check-selftest`,
`budgets-selftest`, `budgets-doc-selftest`, `mutant-proofs-selftest`, `signoff-summary-selftest`).
Stages run with `NUM_CORES=8`, and results repeat at that thread count.
