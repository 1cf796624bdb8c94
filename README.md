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
RTL was frozen at commit 8157cbe; two top changes called for by the sign-off
timing report followed at commit 585f9f0 (plan, section 9).

![Top level after routing and its ECO, run release-1.1](runs/top_route.png)

## Targets and results

Figures are from run `release-1.1` unless the row names another run. That
run is one `make signoff` of commit 134df12, the release 1.1 commit, from
a clean checkout with an empty build folder and the locked limits beside
it. It rebuilt both levels from RTL to GDS, the top's ECO included, ran
`signoff run` whole at both levels and every own check of the summary
table, and took 140 minutes on 8 threads beside other runs
(`runs/release_1.1/`). The
hand-off rows come from `make views`, `make views-check`, `make budgets`
and `signoff run --release`, run on the same build after it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | `release-1.1`, sign-off testbench `test=workload` |
| Decision latency | at most 10 cycles | 8 cycles, every beam | `release-1.1`, gate level |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | `release-1.1`, gate level |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` PASS | `release-1.1` |
| Partition setup / hold | slack ≥ 0 | +0.340 / +0.057 ns | `release-1.1`, sign-off |
| Partition outline | at most 1,171,000 µm² | 1,170,100 µm² | `release-1.1`, sign-off |
| Partition static IR drop | 1.5% | 0.11% | `release-1.1`, sign-off |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `release-1.1`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `release-1.1`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `release-1.1`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS | `release-1.1` |
| Top setup and recovery, slow corner | slack ≥ 0 | +0.047 ns | `release-1.1`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.079 ns | `release-1.1`, sign-off |
| Top electrical | within limits | pass | `release-1.1`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.106 / 0.378 ns at slow, slew 68 ps | `release-1.1`, sign-off |
| Top routing and LVS | clean | clean | `release-1.1`, sign-off |
| Top DRC, antenna | clean | clean | `release-1.1`, sign-off |
| Top static IR drop | 1.5% | 0.24% | `release-1.1`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `release-1.1`, sign-off |
| Flat timing across both levels | slack ≥ 0 | pass: setup +0.047 ns, hold +0.079 ns; boundary paths +0.809 / +0.117 ns | `release-1.1`, `make flat-timing` |
| Boundary clock skew | 0.3 ns | pass: −0.232 to +0.213 ns at slow, −0.127 to +0.160 ns at fast | `release-1.1`, `make flat-timing` |
| Partition and port budgets | slack ≥ 0 | all met | `release-1.1`, `make budgets` |
| Standby power | at most 15% of full load | 14.30% (27.9 of 194.9 mW) | `release-1.1`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `release-1.1`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, both final netlists | `release-1.1`, `make scan-shift` |
| Four-state reset check | no unknown control output | pass | `release-1.1`, `make xcheck` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS, within 0.004 ns at slow, typical and fast | `release-1.1`, `make views-check` (typical added after the run, on its views) |
| Channels between partitions | at most 40 µm | 40 µm | `release-1.1`, final database |
| Cells (estimate 82,000) | | 108,440 at all levels | `release-1.1`, sign-off |

## Releases

**Release 1.1** is commit 134df12 (tag `release-1.1`), and the block is
signed off: `make signoff` of that commit from a clean checkout gave
SIGNOFF PASS at `kpb_beam` and at `kpb_top` and a passing summary table,
and `signoff run --release` gave SIGNOFF PASS at both levels on the same
build (`runs/release_1.1/`). The clean build reproduced run
`top-route-13b`, which had been built in pieces
(`runs/kpb_top_closure4.rst`): the top's final database and netlist and
the partition's slow view have the same SHA-256 as that run's, and every
figure of the sign-off runs and own checks is the same. The integration
notes, `doc/budgets.rst`, `doc/pins.rst` and the views check carry this build's
figures. Commits after 134df12 change records, documents, own checks
(`make flat-timing-kit-lib`, `make budgets-doc-selftest`, the typical
corner in `make views-check`) and one comment
in the top's sign-off configuration, not the flow or the design.

**Release 1.0** is commit 802fbd0 (tag `release-1.0`), and it is not
signed off. The partition gave SIGNOFF PASS, but the top failed the
sign-off checks slack, clocks, electrical and record, and the project's
flat timing, boundary clock skew and standby checks failed too (run
`top-route-11`). Its `make signoff` ran in two calls in one build folder,
with the ECO script mended between them (`runs/release_1.0/`).

## Closed and open

Closed: the specification, interface, test protocol and five review
rounds; the RTL of both levels with the two changes after the freeze; the
reference model and the self-checking testbench (eight runs, all passing);
mutation testing and coverage (both in CI), with one partition survivor
proved equivalent (`make mutant-proofs`); the Icarus four-state reset
check; constraints of both levels in modes `func` and `shift`; both levels
from RTL to GDS with the top's ECO, signed off in one clean `make signoff`
(release 1.1); flat timing and the boundary clock skew in both modes at
both corners; latency, TopMetal2 spacing and scan shift on the final
netlists; every partition boundary and top port budget and standby power;
the hand-off views with their check, the pin order and the integration
notes, all from the release 1.1 build.

Open: `signoff/pending` lists no item. What stays open is listed under
known weaknesses below: margins that are thin (setup +0.047 ns, standby
14.30% against 15%), the kit's later Liberty revision, which reads a setup
miss, and checks that were not made.

## Known weaknesses

- The ECO's clock part plans its pads with one fixed pad delay and runs a
  second time to correct what the first missed. Nothing compares the
  second pass's result with its plan; sign-off's clocks check and flat
  timing's boundary skew judge it.
- The clock part's target mixes derated pin arrivals with the partition
  view's underated insertion (about 0.08 ns).
- The ECO reads the SDC before the parasitics, so its port delays refer to
  a register chosen on timing without wire, where sign-off chooses it on
  extraction.
- The timer drops a net's extracted wire once its pins change, so the
  ECO's repair part repairs setup by sizing alone and gives new nets a
  wire estimate of 0.25 fF/µm. Its hold repair still inserts buffers, whose
  nets it times without their route, with 0.10 ns of margin.
- The ECO's useful-skew pads ahead of a capture clock pin are bounded only
  by the slack of the paths that the register launches; release 1.1
  (as `top-route-13b`) uses two, at `u_engine0.low_sum[25]`.
- The fabric clock's target is its single latest register less 0.40 ns,
  and its branch to `u_config`, which the router leads round the banks, is
  not rebuilt; every other branch is padded up to it.
- The clock pads sit where a delay is shared most, which puts some ahead of
  clock gates, on the clock that runs in standby (14.30% against 15%).
- The repair on global-route parasitics runs at the end of the clock tree
  stage on a route of its own, which the routing stage then replaces; the
  flow's own repair after global routing stays off, because its
  incremental route ran without an end twice, for a reason not found.
- The ECO stage keeps the rebuffer chains of its setup repair: removing
  them stopped its route with a router error (GRT-0703).
- The testbench takes its latency figures from beam 0 alone; the gate-level
  latency check measures every beam.
- The gate-level simulations have no delays, so glitch power is not in the
  standby figures.
- Flat timing and the budget report read the flow platform's
  standard-cell Liberty (revision 0.1.3), as the flow and sign-off do. The
  kit's own Liberty is a later revision (0.1.4). `make flat-timing-kit-lib`
  times the design with it as a probe: on `top-route-13b` it reads setup
  −0.156 ns at 10 endpoints at the slow corner in mode `func` (engine 0's
  adder from `u_engine0.read_bank` to `u_engine0.low_sum[25]`, and the bank
  fetch's response register), where the platform's revision reads
  +0.047 ns; hold (+0.058 ns at fast) and the boundary skew pass with it.
  Sign-off never reads that revision.
- The scan order check reads the expected order from the same database as
  the simulated netlist, so a misordered stitch between correct chain ends
  in the database itself would not be found, and it injects faults only in
  the partition's netlist.
- Four partition mutants and two top mutants survive, with the reasons in
  `doc/verification.rst`; two equivalence proofs did not finish in 25
  minutes, and the one that did rests on an assumption about the input
  stage that it does not prove.
- The path from each partition's `busy` to its root clock gate runs against
  the partition's whole clock latency.
- Sign-off's notes name what its checks left out: metal density in the
  DRC of both levels, the kit's extra DRC rules in the `--release` runs
  (skipped there above 10,000 cells, run in `make signoff`), the antenna rule at the partition inputs in the top's run
  (the abstract has no gate area), equivalence with `scan_en` high and the
  scan outputs. The integration notes list them (section 10).
- The top SDC's comment on the reset port gives the clock insertion as
  about 5 ns; it is about 3.4 ns at the slow corner since `top-route-13`.
  The comment stays, because any change to the SDC rebuilds the top.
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
    make top-eco         # ECO on the routed top in two parts (clocks, then repair), the database that sign-off reads
    make signoff-beam    # whole sign-off run of the partition
    make signoff-top     # whole sign-off run of the top (needs the partition's)
    make signoff         # every build, both sign-off runs and the own checks, one summary table
    make views           # hand-off views of both levels into build/views
    make views-check     # top LEF against the netlist, top model against flat timing
    make pin-order       # doc/pins.rst from the final databases
    make budgets         # partition boundary and top port budgets with their slack
    make budgets-doc BUDGET_RUN=name   # doc/budgets.rst, the notes' budget tables, from that report
    make flat-timing     # timing across both levels from the sign-off netlists and SPEF
    make flat-timing-kit-lib  # the same with the kit's later standard-cell Liberty, a probe
    make standby-power   # standby against full-load power, gate level
    make gate-latency    # decision and west-to-east latency of every beam, gate level
    make tm2-spacing     # TopMetal2 spacing rule TM2.bR on both GDS files
    make scan-shift      # scan shift simulation of the final netlists, chain order checked
    make mutant-proofs   # equivalence proofs of surviving mutants
    bash tb/run.sh       # testbench runs alone

Each own check has a self-test target that must see it fail on a bad input
(`flat-timing-selftest`, `standby-power-selftest`, `gate-latency-selftest`,
`tm2-selftest`, `scan-shift-selftest`, `views-check-selftest`,
`budgets-selftest`, `budgets-doc-selftest`, `mutant-proofs-selftest`, `signoff-summary-selftest`).
Stages run with `NUM_CORES=8`, and results repeat at that thread count.
