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

![Top level after routing and its ECO, run top-route-11](runs/top_route.png)

## Release 1.0

Release 1.0 is commit 802fbd0, and **the block is not signed off**: the
partition `kpb_beam` gives SIGNOFF PASS, but the top `kpb_top` fails the
sign-off checks slack, clocks, electrical and record, and the project's
flat timing, boundary clock skew and standby checks fail too (run
`top-route-11`, listed in `signoff/pending`). The release was built by
`make signoff` from a clean checkout with an empty build folder. That
first call was made at commit 6d33c5a, whose ECO stage stopped with a
router error; the ECO script was mended twice (573f7b6, 802fbd0, both
changing `flow/kpb_top/eco.tcl` alone) and `make signoff` was called again
in the same build folder, where it rebuilt only the ECO stage, since the
content of every other stage's inputs was unchanged, and then ran both
sign-off runs and every own check. So the release's figures come from one
build, but not from one uninterrupted `make signoff` of the release commit.
`make signoff` took about 155 minutes of run time in its two calls
(`runs/release_1.0/make_signoff_time.txt`); a single uninterrupted call on
an idle machine has not been timed.
The summary table and the report excerpts are in `runs/release_1.0/`.
Sign-off's `lock` check was not applicable in the release build, because
no locked limits lay beside that checkout; the committed limits files are
the locked ones, as the sign-off runs in the working checkout compared.
`signoff run --release` was not run, because the top does not pass.

## Targets and results

Figures are from run `top-route-11`, the release build above at commit
802fbd0, unless the row names another run. Testbench figures are from the RTL of 585f9f0,
which is the release's RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | testbench `test=workload`, RTL 585f9f0 |
| Decision latency | at most 10 cycles | 8 cycles, every beam | gate level, `top-route-11` |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | gate level, `top-route-11` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `top-route-11` (partition rebuilt from scratch, same figures as `beam-route-final`) |
| Partition setup / hold | slack ≥ 0 | +0.340 / +0.057 ns | `top-route-11`, sign-off |
| Partition outline | at most 1,171,000 µm² | 1,170,100 µm² | `top-route-11`, sign-off |
| Partition static IR drop | 1.5% | 0.11% | `top-route-11`, sign-off |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `top-route-11`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `top-route-11`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `top-route-11`, sign-off |
| Top setup and recovery, slow corner | slack ≥ 0 | −1.149 ns at 32 endpoints (engine adders); recovery passes | `top-route-11`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.024 ns | `top-route-11`, sign-off |
| Top electrical | within limits | 4 slew and 8 capacitance pins over | `top-route-11`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.587 / 0.981 ns at slow, slew 89.7 ps | `top-route-11`, sign-off |
| Top routing and LVS | clean | one Metal5 short (VDD to one SRAM output net) | `top-route-11`, sign-off |
| Top DRC, antenna | clean | clean | `top-route-11`, sign-off |
| Top static IR drop | 1.5% | 0.31% | `top-route-11`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `top-route-11`, sign-off |
| Flat timing across both levels | slack ≥ 0 | setup −1.364 ns, hold −0.310 ns; boundary paths +0.834 / +0.088 ns | `top-route-11`, `make flat-timing` |
| Boundary clock skew | 0.3 ns | −0.500 to +1.854 ns | `top-route-11`, `make flat-timing` |
| Partition and port budgets | slack ≥ 0 | all met | `top-route-11`, `make budgets` |
| Standby power | at most 15% of full load | 12.95% (24.8 of 191.6 mW) | `top-route-11`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `top-route-11`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, both final netlists | `top-route-11`, `make scan-shift` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS | `top-route-11`, `make views-check` |
| Channels between partitions | at most 40 µm | 40 µm | `top-route-11` |
| Cells (estimate 82,000) | | 108,440 at all levels | `top-route-11`, sign-off |

## Closed and open

Closed: the specification, interface, test protocol and three review
rounds; the RTL of both levels with the two changes after the freeze; the
reference model and the self-checking testbench (eight runs, all passing);
mutation testing and coverage (both in CI), with one partition survivor
proved equivalent (`make mutant-proofs`); the Icarus four-state reset
check; constraints of both levels in modes `func` and `shift`; the
partition from RTL to GDS, signed off; the top from RTL to GDS with its
reworked clock trees, repair on global-route parasitics and an ECO stage;
standby power (12.95%), latency, TopMetal2 spacing and scan shift on the
final netlists; every partition boundary and top port budget; the recovery
and hold misses of the top, and its antenna and clock slew checks; the
hand-off targets (`make views`, `views-check`, `pin-order`, `budgets`,
`budgets-doc`, `signoff`) and the integration notes with the release's
pin order, budgets, standby power and latency; release 1.0, not signed
off.

Open, as listed in `signoff/pending` and in `runs/kpb_top_closure2.rst`:
the top's setup in the engines' adders and port-register skew on both
clocks, whose cause is the engines' and the fabric clock's branches that
run round the bank column after routing; four slew and eight capacitance
pins; one Metal5 short that the ECO's route left (routing and LVS); the
record row; flat timing across the levels and the boundary clock skew
against 0.3 ns.

## Known weaknesses

- The engines' clock branches are balanced on placement estimates, and on
  global-route parasitics they arrive up to 1.6 ns late (engine 0's
  registers span 3.83 to 6.20 ns against 4.57 to 4.65 ns at the
  partitions), because their upright wires run round the bank column. The
  hold repair on those parasitics then puts delay on shared nets that the
  engines' adders need for setup. This is the cause of the top's worst
  setup paths (`runs/kpb_top_closure2.rst`, section 4).
- The repair on global-route parasitics runs at the end of the clock tree
  stage on a route of its own, which the routing stage then replaces; the
  flow's own repair after global routing stays off, because its
  incremental route ran without an end twice, for a reason not found.
- The clock pads sit where a delay is shared most, which puts the
  partitions' pads ahead of their root gates, on the clock that runs in
  standby. Moving them behind the gates was left out on a misreading and
  has not been routed.
- The ECO stage keeps the rebuffer chains of its setup repair: removing
  them stopped its route with a router error (GRT-0703).
- The testbench takes its latency figures from beam 0 alone; the gate-level
  latency check measures every beam.
- The gate-level simulations have no delays, so glitch power is not in the
  standby figures.
- Flat timing reads the kit's standard-cell Liberty, which differs in
  revision from the one that sign-off reads.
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
- `make scan-shift` and `make tm2-spacing` list final databases as
  prerequisites, so a changed flow input starts the flow again from them.
- `scripts/budget_rst.py`, which turns the budget report into the
  integration notes' tables, was seen to fail on two bad reports by hand;
  it has no self-test target.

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
    make top-eco         # ECO stage on the routed top, the database that sign-off reads
    make signoff-beam    # whole sign-off run of the partition
    make signoff-top     # whole sign-off run of the top (needs the partition's)
    make signoff         # every build, both sign-off runs and the own checks, one summary table
    make views           # hand-off views of both levels into build/views
    make views-check     # top LEF against the netlist, top model against flat timing
    make pin-order       # doc/pins.rst from the final databases
    make budgets         # partition boundary and top port budgets with their slack
    make budgets-doc BUDGET_RUN=name   # doc/budgets.rst, the notes' budget tables, from that report
    make flat-timing     # timing across both levels from the sign-off netlists and SPEF
    make standby-power   # standby against full-load power, gate level
    make gate-latency    # decision and west-to-east latency of every beam, gate level
    make tm2-spacing     # TopMetal2 spacing rule TM2.bR on both GDS files
    make scan-shift      # scan shift simulation of the final netlists, chain order checked
    make mutant-proofs   # equivalence proofs of surviving mutants
    bash tb/run.sh       # testbench runs alone

Each own check has a self-test target that must see it fail on a bad input
(`flat-timing-selftest`, `standby-power-selftest`, `gate-latency-selftest`,
`tm2-selftest`, `scan-shift-selftest`, `views-check-selftest`,
`budgets-selftest`, `mutant-proofs-selftest`, `signoff-summary-selftest`).
Stages run with `NUM_CORES=8`, and results repeat at that thread count.
