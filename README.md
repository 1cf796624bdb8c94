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

![Top level after routing and its ECO, run top-route-12](runs/top_route.png)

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

Figures are from run `top-route-12` at commit de8118f unless the row names
another run. That run is not a clean `make signoff`: its build folder took
the partition, its views and the top's synthesis from the release build of
`top-route-11`, whose inputs had not changed, and rebuilt the top from its
floorplan. The top's ECO stage ran twice on the same routed database (the
second with the clock fanout split), and the partition's sign-off run and
the project's checks ran as separate make calls in that build folder.
Testbench figures are from the RTL of 585f9f0, which is also this run's RTL.
The flow scripts after de8118f differ from it only in form: unused code
taken out of `flow/kpb_top/clock_east.tcl`, the bank column's geometry
found once for both clock scripts, and one violator report parser in
`flow/kpb_top/eco.tcl` (its clock split and violator list were checked
unchanged on this run's routed database). Their content change makes the
next `make` redo the top from its clock tree stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | testbench `test=workload`, RTL 585f9f0 |
| Decision latency | at most 10 cycles | 8 cycles, every beam | gate level, `top-route-12` |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | gate level, `top-route-12` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-route-12` (the partition of release 1.0) |
| Partition setup / hold | slack ≥ 0 | +0.340 / +0.057 ns | `top-route-12`, sign-off |
| Partition outline | at most 1,171,000 µm² | 1,170,100 µm² | `top-route-12`, sign-off |
| Partition static IR drop | 1.5% | 0.11% | `top-route-12`, sign-off |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `top-route-12`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `top-route-12`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `top-route-12`, sign-off |
| Top setup and recovery, slow corner | slack ≥ 0 | +0.034 ns | `top-route-12`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.060 ns | `top-route-12`, sign-off |
| Top electrical | within limits | one capacitance pin over (386 fF against 300); slew and fanout pass | `top-route-12`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.549 / 0.969 ns at slow, slew 333 ps at two pins | `top-route-12`, sign-off |
| Top routing and LVS | clean | clean | `top-route-12`, sign-off |
| Top DRC, antenna | clean | clean | `top-route-12`, sign-off |
| Top static IR drop | 1.5% | 0.24% | `top-route-12`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `top-route-12`, sign-off |
| Flat timing across both levels | slack ≥ 0 | setup −0.152 ns at 13 endpoints, hold +0.033 ns; boundary paths +0.714 / +0.115 ns | `top-route-12`, `make flat-timing` |
| Boundary clock skew | 0.3 ns | −0.550 to +0.454 ns at slow, −0.241 to +0.211 ns at fast | `top-route-12`, `make flat-timing` |
| Partition and port budgets | slack ≥ 0 | all met | `top-route-12`, `make budgets` |
| Standby power | at most 15% of full load | 14.31% (27.9 of 195.0 mW) | `top-route-12`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `top-route-11`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, both final netlists | `top-route-12`, `make scan-shift` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS | `top-route-11`, `make views-check` |
| Channels between partitions | at most 40 µm | 40 µm | `top-route-11` |
| Cells (estimate 82,000) | | 108,440 at all levels | `top-route-12`, sign-off |

## Closed and open

Closed: the specification, interface, test protocol and four review
rounds; the RTL of both levels with the two changes after the freeze; the
reference model and the self-checking testbench (eight runs, all passing);
mutation testing and coverage (both in CI), with one partition survivor
proved equivalent (`make mutant-proofs`); the Icarus four-state reset
check; constraints of both levels in modes `func` and `shift`; the
partition from RTL to GDS, signed off; the top from RTL to GDS with its
reworked clock trees, the east of them on trunks in the free channels,
repair on global-route parasitics and an ECO stage; the top's setup, hold,
recovery, routing, LVS, DRC, antenna, IR, slew and fanout checks (run
`top-route-12`); hold and the boundary paths in flat timing at both
corners, and the boundary skew at the fast corner; latency, TopMetal2
spacing and scan shift on the final netlists; every partition boundary and
top port budget and standby power (14.31%, run `top-route-12`); the hand-off targets (`make views`,
`views-check`, `pin-order`, `budgets`, `budgets-doc`, `signoff`) and the
integration notes with release 1.0's figures; release 1.0, not signed off.

Open, as listed in `signoff/pending` and in `runs/kpb_top_closure3.rst`
(run `top-route-12`): one capacitance pin (386 fF against 300); the
port-register skew on both clocks (0.549 ns on `smp_clk` from the west
spine's input registers, 0.969 ns on `hclk` from its branch to `u_config`)
and the clock slew at typical on one leaf (333 ps against 150); the record
row; 13 setup endpoints in flat timing (−0.152 ns), which sign-off's timing of the top passes; the boundary skew at
the slow corner (−0.550 to +0.454 ns against 0.3). The top is not signed
off. The integration notes and `doc/budgets.rst` still carry release 1.0's
figures.

## Known weaknesses

- The clock trees are balanced on placement estimates. On extraction the
  west spine's input registers arrive about 0.4 ns after the east, because
  the spine shares the six pads of the west head with the partitions and
  the row channels, and the fabric clock's branch to `u_config` arrives
  up to 0.97 ns after its mean. The routing stage's global route, which
  comes after its antenna diodes, put that branch at 5.67 ns where a
  route of the same database in a session of its own gave 4.11 ns, so a
  repair at the tree stage does not carry over to it in full.
- The row channel trees group the registers of the column west of the
  banks along the channel only, so one leaf spans 514 µm in height and
  its clock slew is 333 ps at typical.
- The repair on global-route parasitics runs at the end of the clock tree
  stage on a route of its own, which the routing stage then replaces; the
  flow's own repair after global routing stays off, because its
  incremental route ran without an end twice, for a reason not found.
- The ECO's design-rule repair sizes and buffers on straight-line
  estimates of its new nets (EST-0027), so a buffer it places can end
  over the capacitance limit after its route, as `fanout12314` did. Nets
  still over a limit on sign-off's extraction get a buffer at their
  driver, and clock nets over the fanout limit are split, after routing.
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
  revision from the one that sign-off reads. Its setup misses in engine
  0's adder and on `hwdata` into `u_config` (up to −0.152 ns) pass in
  sign-off's timing of the top, and the two were not reconciled.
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
