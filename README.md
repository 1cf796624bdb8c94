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

![Top level after routing and its ECO, run top-route-13b](runs/top_route.png)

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

## Since release 1.0

Run `top-route-13b` gives SIGNOFF PASS at both levels, and flat timing and
the boundary clock skew pass in both modes at both corners. The partition
is that of release 1.0. The top was rebuilt from its clock tree stage and
its ECO balances both clock trees on sign-off's extraction in two passes
before it repairs timing (commits 754fcbd, 72887ce, 8109ef6, c0c9fd7,
record `runs/kpb_top_closure4.rst`). No release has been cut from this run:
a clean `make signoff` of a release commit has not been run since release
1.0.

## Targets and results

Figures are from run `top-route-13b` unless the row names another run. That
run is not a clean `make signoff`. Its build folder took the partition, its
views and the top's synthesis, floorplan and placement from the build of
`top-route-12`, whose inputs had not changed, and rebuilt the top from its
clock tree stage (run `top-route-13`, at commit 754fcbd with the leaf
grouping of commit 72887ce). The ECO ran several times on that routed
database as its scripts changed (the variants are in
`runs/kpb_top_closure4.rst`). In the last, whose scripts are those of
commit c0c9fd7, `make top-eco` ran the first clock pass, and the second
clock pass and the repair part were run by a script with the same commands
as the Makefile's, under variant names that were then renamed to `clock2`
and `eco`. The top's sign-off run and the project's checks ran as separate
make calls in a second checkout of commit c0c9fd7, where sign-off's `lock`
check was not applicable; the same limits files passed it in the working
checkout. The partition's sign-off run is that of `top-route-12`. Testbench
figures are from the RTL of 585f9f0, which is also this run's RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | testbench `test=workload`, RTL 585f9f0 |
| Decision latency | at most 10 cycles | 8 cycles, every beam | gate level, `top-route-13b` |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | gate level, `top-route-13b` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `top-route-12` (the partition of release 1.0, also that of `top-route-13b`) |
| Partition setup / hold | slack ≥ 0 | +0.340 / +0.057 ns | `top-route-12`, sign-off |
| Partition outline | at most 1,171,000 µm² | 1,170,100 µm² | `top-route-12`, sign-off |
| Partition static IR drop | 1.5% | 0.11% | `top-route-12`, sign-off |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `top-route-12` / `top-route-13b`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `top-route-12`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `top-route-13b`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`lock` not applicable in that checkout) | `top-route-13b` |
| Top setup and recovery, slow corner | slack ≥ 0 | +0.047 ns | `top-route-13b`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.079 ns | `top-route-13b`, sign-off |
| Top electrical | within limits | pass | `top-route-13b`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.106 / 0.378 ns at slow, slew 68 ps | `top-route-13b`, sign-off |
| Top routing and LVS | clean | clean | `top-route-13b`, sign-off |
| Top DRC, antenna | clean | clean | `top-route-13b`, sign-off |
| Top static IR drop | 1.5% | 0.24% | `top-route-13b`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `top-route-13b`, sign-off |
| Flat timing across both levels | slack ≥ 0 | pass: setup +0.047 ns, hold +0.079 ns; boundary paths +0.809 / +0.117 ns | `top-route-13b`, `make flat-timing` |
| Boundary clock skew | 0.3 ns | pass: −0.232 to +0.213 ns at slow, −0.127 to +0.160 ns at fast | `top-route-13b`, `make flat-timing` |
| Partition and port budgets | slack ≥ 0 | all met | `top-route-13b`, `make budgets` |
| Standby power | at most 15% of full load | 14.30% (27.9 of 194.9 mW) | `top-route-13b`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `top-route-13b`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, both final netlists | `top-route-13b`, `make scan-shift` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS | `top-route-11`, `make views-check` |
| Channels between partitions | at most 40 µm | 40 µm | `top-route-11` |
| Cells (estimate 82,000) | | 108,440 at all levels | `top-route-13b`, sign-off |

## Closed and open

Closed: the specification, interface, test protocol and five review
rounds; the RTL of both levels with the two changes after the freeze; the
reference model and the self-checking testbench (eight runs, all passing);
mutation testing and coverage (both in CI), with one partition survivor
proved equivalent (`make mutant-proofs`); the Icarus four-state reset
check; constraints of both levels in modes `func` and `shift`; the
partition from RTL to GDS, signed off; the top from RTL to GDS with its
reworked clock trees, the east of them on trunks in the free channels, and
an ECO that balances both clock trees on sign-off's extraction in two
passes and then repairs design rules and timing, signed off in run
`top-route-13b`; flat timing and the boundary clock skew in both modes at
both corners; latency, TopMetal2 spacing and scan shift on the final
netlists; every partition boundary and top port budget and standby power;
the hand-off targets (`make views`, `views-check`, `pin-order`, `budgets`,
`budgets-doc`, `signoff`) and the integration notes with release 1.0's
figures; release 1.0, not signed off.

Open: no release has been cut from `top-route-13b`. A clean, uninterrupted
`make signoff` of a release commit has not been run since release 1.0, and
the integration notes, `doc/budgets.rst` and the hand-off views
(`make views-check`, run `top-route-11`) still carry release 1.0's figures.
`signoff/pending` lists no item.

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
  by the slack of the paths that the register launches; `top-route-13b`
  used two, at `u_engine0.low_sum[25]`.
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
