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
timing report followed at commit 585f9f0, the engine and bank fetch change
at commit 1c098cc, and the mends of blanking, start-up, SEED, the bank
fetch's kept word and the AHB slave's reset at commits db1209c to 163ec4f,
and the slave's response under a reset asserted during a refusal at commit
0dff73f (plan, section 9), each with a test that fails without it.

![Top level after routing and its ECO, run top-route-19](runs/top_route.png)

## Targets and results

Figures are from run `release-1.5`, one `make signoff` of commit e095fff,
the release 1.5 commit, in a clone with the locked limits beside it, on
8 threads (`runs/kpb_top_route19.rst`). Its build folder held the
partition laid out in run `top-route-17` (commit 5ab2de5), with its views
written again at commit c45ffb6, and the top laid out there at that commit,
whose flow inputs are those of e095fff; `make signoff` found both up to
date by their content stamps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | `release-1.5`, sign-off testbench `test=workload` |
| Decision latency | at most 10 cycles | 8 cycles, every beam | `release-1.5`, gate level |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles, every beam | `release-1.5`, gate level |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` PASS | `release-1.5` |
| Partition setup / hold | slack ≥ 0 | +0.344 / +0.066 ns | `release-1.5`, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` PASS | `release-1.5` |
| Top setup, slow corner | slack ≥ 0 | +0.304 ns, `u_engine0.select_valid` to the clock gate of engine 0 | `release-1.5`, sign-off |
| Top hold, every corner and mode | slack ≥ 0 | +0.098 ns | `release-1.5`, sign-off |
| Top clocks | port skew 0.5 / 0.6 ns, slew 150 ps | 0.132 / 0.339 ns at slow, slew 78 ps | `release-1.5`, sign-off |
| Top slew at every cell and partition input pin | 2.507 ns | none over at any corner; worst 2.398 ns at slow, at `u_beam1/cfg_seed[15]` and the diode beside it | `release-1.5`, sign-off |
| Top electrical, routing, LVS, DRC, antenna | clean | clean | `release-1.5`, sign-off |
| Antenna ratios with the macros' metal and gates, diffusion counted from the metal that joins it | none over 200 | none, both levels | `release-1.5`, `make antenna-strict` |
| Static IR drop, partition / top | 1.5% each | 0.109% / 0.275% (worst rail) | `release-1.5`, sign-off |
| Top outline | at most 8,149,000 µm² | 3611.04 × 2256.66 µm, 8,148,890 µm² | `release-1.5`, sign-off |
| Flat timing, Liberty 0.1.3 | slack ≥ 0, both modes and corners | pass: setup +0.304 ns, hold +0.096 ns | `release-1.5`, `make flat-timing` |
| Flat timing, Liberty 0.1.4 | slack ≥ 0, both modes and corners | pass: setup +0.178 ns, hold +0.042 ns | `release-1.5`, `make flat-timing-kit-lib` |
| Boundary clock skew | 0.3 ns | pass: −0.210 to +0.175 ns | `release-1.5`, `make flat-timing` |
| Useful skew | no ECO pad ahead of a clock pin for setup | `ECO useful skew pads: 0` | `top-route-19`, ECO log |
| Partition and port budgets | slack ≥ 0 | all met; least setup margin +0.485 ns at the AHB-Lite inputs, least hold margin +0.096 ns at `u_beam3`'s scan ports (fast) | `release-1.5`, `make budgets` |
| Standby power | at most 15% of full load | 14.57% (28.603 of 196.348 mW) | `release-1.5`, `make standby-power` |
| TopMetal2 rule TM2.bR | no violation | none | `release-1.5`, `make tm2-spacing` |
| Scan shift, 11 chains | every flop in chain order | pass, 13 of 13 chains (kpb_beam 2, kpb_top 11), both final netlists | `release-1.5`, `make scan-shift` |
| Four-state reset check | no unknown control output | pass | `release-1.5`, `make xcheck` |
| Hand-off views | LEF pins and top model against flat timing | VIEWS CHECK PASS, within 0.003 ns at slow, typical and fast | `release-1.5`, `make views-check` |
| Coverage, partition / top | 90% lines and branches | 99.9%, 99.7% / 99.9%, 99.8% | `release-1.5`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `release-1.5`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `release-1.5`, sign-off |
| Cells (estimate 82,000) | | 110,329 after synthesis, without ABC buffers | `release-1.4`, synthesis; the synthesized netlists of release 1.5 are the same |

## Releases

**Release 1.5** is commit e095fff, and it is signed off: `make signoff`
of that commit gave SIGNOFF PASS at both levels and a passing summary table, and
`signoff run --release` gave SIGNOFF PASS at both levels on the same build
(`runs/kpb_top_route19.rst`). It places antenna diodes beside every gate
behind a level's inputs and at every SRAM and partition input pin, repairs
antennas in the ECO at 90% of each limit, and gives the timing views a slew
limit on every input, which the top's repair and sign-off check at the
partition pins. `signoff/pending` is empty at that commit. Commits after
e095fff change records and documents only.

**Release 1.4** is commit cf4ffa5, and it was signed off with the checks of
its time (`runs/release_1_4.rst`). Two later checks fail on its layout:
the strict antenna check finds 26 cells over the limit at the top (worst
2208.8, run `antenna-base`), and sign-off with the views' slew limit finds
16 partition input pins over 2.507 ns at the slow corner (worst
`u_beam3/cfg_thresh[6]` at 2.980 ns, run `views-limit-14`).

**Release 1.3** is commit 8b51499, and it is signed off
(`runs/release_1_3.rst`). An `hresetn` asserted while its slave refuses a
first transfer leaves the refusal on `hreadyout` and `hresp` for one or two
`hclk` edges into the reset.

**Release 1.2** is commit 49a5647, and it is not signed off: its top missed
setup by 0.098 ns on one AHB input path (`runs/release_1_2.rst`).

**Release 1.1** is commit 134df12, and it is signed off
(`runs/release_1_1.rst`). Its setup margin at `u_engine0.low_sum[25]` rests
on two useful-skew pads, and the PDK's Liberty 0.1.4 reads −0.156 ns there.

**Release 1.0** is commit 802fbd0, and it is not signed off (run
`top-route-11`).

The ECO stage is part of the flow (`make top-eco`) and runs on every build
of the top; the project keeps no ECO script or metal patch outside it.

## Closed and open

Closed: the specification, interface, test protocol and six review rounds;
the RTL of both levels with the changes after the freeze; the reference
model, the self-checking testbench (twelve runs, all passing), the
partition testbench (a smoke run and eleven directed cases) and the unit
testbenches; mutation testing and coverage (both in CI); the Icarus
four-state reset check; constraints of both levels in modes `func` and
`shift`; the ECO's plan check, derated target and port delay reference
(review cases G2, G3 and G11), with no useful skew; the strict antenna
check, and the slew limit on the timing views' inputs; release 1.5 signed
off at both levels, with both flat timings, the strict antenna check and the summary table's own checks passing.

Open: no sign-off item (`signoff/pending` is empty). Release 1.4 has the
antenna faults and partition pin slews given under Releases. The
weaknesses below stay.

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
  its own legalization and route give them: 0.31 ns on an AHB input path of
  release 1.2, and more than 0.05 ns on a bank macro's input in run
  `top-route-15`. Its sizing therefore runs with 0.30 ns more setup
  uncertainty on the fabric clock and 0.10 ns more on the sample clock, and
  restores the SDC's values afterwards by constants.
- A register that the clock part cannot reach through its clock cell's pads
  gets pads at its own clock pin, for the fabric clock's port skew, not for
  setup (7 pads at 3 registers in release 1.4, none in release 1.3). Its
  hold repair then delays that register's inputs, which are shared with
  others.
- The fabric clock's target is its single latest register less 0.40 ns,
  and its branch to `u_config` is not rebuilt; every other branch is padded
  up to it.
- The clock pads sit where a delay is shared most, which puts some ahead of
  clock gates, on the clock that runs in standby.
- The repair on global-route parasitics runs at the end of the clock tree
  stage on a route of its own, which the routing stage then replaces; the
  flow's own repair after global routing stays off. In run `top-route-15`
  the stage's own global route then read −0.92 ns, with a `buf_1` at a
  2.84 ns slew, which only the ECO's long-net step and sizing mended.
- The ECO stage keeps the rebuffer chains of its setup repair: removing
  them stopped its route with a router error (GRT-0703).
- The engine's adder is a carry chain of about 33 gates: a hand-written
  prefix adder did not survive synthesis with the area script (review case
  H2). It met with +0.536 ns at the slow corner with Liberty 0.1.4 in
  release 1.2; since then the path was not tabulated, and flat timing with
  that Liberty passes with +0.122 ns over all paths in release 1.4.
- The engine's unit test found two outcomes outside its contract, which no
  test checks: a pair read of the bank being written, across the slot's
  first write, returns 0 for the odd word, and records into one slot a few
  cycles apart are written rather than added.
- Sign-off counts five top mutants as survivors in release 1.4: the
  engine's unit test catches two, the kurtosis unit test one, and two have
  proofs that they change no output (`make mutant-proofs`), which sign-off
  does not read. The partition's survivors and their reasons are in
  `doc/verification.rst`; two of their proofs do not finish.
- The partition LEF's antenna figures are the largest gate and diffusion
  area of each cell pin's default model; no partial metal area is given,
  and outputs get no gate area.
- Sign-off's antenna check (`check_antennas`) sees neither the wire
  inside an SRAM or a partition nor the cells' own Metal1, and the PDK's
  KLayout deck counts any diffusion on a net at every metal level.
  `make antenna-strict` closes both gaps but has weaknesses of its own. It
  takes the ratio over the gate area of the whole net, not gate by gate.
  Any diffusion over 0.16 µm² on the net protects it, drivers included,
  even when it is made of several small pieces. A failing gate is listed
  again at each higher level, and KLayout lists the items of a repeated
  cell once, with one of its placements. Its step that names the cells
  is not in its self-test.
- Antenna diodes are placed at their gate or pin and then legalized. The
  detailed placer moved them by up to 49 µm in the partition and up to
  36 µm at the top (run `top-route-18`; the top of release 1.5 was not
  measured), where the diodes of SRAM and partition pins lie at
  least the 10 µm macro halo away from the pin (median 16 µm). A diode far
  from its gate may be joined to it only through a higher metal. That none
  is, in this layout, rests on `make antenna-strict`.
- The integrator's wire to the top's pins is in no antenna check of this
  block.
- A timing view's slew limit at an input is that of the cells behind it
  (2.5074 ns), taken at the pin. The partition's own wire from the pin to
  those cells is in neither level's slew check: the partition's sign-off
  drives its inputs with a `buf_4`, and the top's checks the pin. The
  partition input with the least margin has 0.109 ns (`u_beam1/cfg_seed[15]`,
  2.398 ns at slow, run `top-route-19`).
- The partition view's setup and hold figures are single values, not tables
  of input slew, so a slow slew at a partition pin changes no arc of the
  view; only flat timing of both netlists counts it.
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
  fails (first `win_start` in cycle 3, expected 2, then a time-out, and its
  checks of `hreadyout` low in reset, which the AHB slave's mend made
  untrue), and was not mended.
- The path from `hresetn` to `hreadyout` and `hresp` has no setup check.
  Its fall reaches a master in reset, and that its release never changes
  the response rests on the testbench's check at every release, not on a
  proof.
- The two flops that refuse an address phase at the first two edges after
  `hresetn` have no reset. The port masks them while it is low, and they
  are low at its release only if the master drove IDLE in reset, as
  AHB-Lite asks of it. The testbench's master always does, so a master that
  drives a transfer in reset is not tested.
- The `firstaccess` scenarios that assert `hresetn` inside a refusal read
  `INT_ENABLE` back after that second reset, which clears it anyway, so
  they do not show that the refused write had no effect; the scenarios
  without a second reset show it. Their response checks sample fixed points
  of a zero-delay simulation, which shows no glitch.
- The partition keeps the outline solved at the RTL freeze
  (`KPB_CORE_SIZE`), since the top's die is at its area limit; the solve
  from the new synthesis would have given a 1.1% larger core.
- The clear at a change of D under a running `det_comb` is tested in the
  partition testbench only. The `bankswap` run puts a fetch in flight at two
  swaps by timing alone, about 7 to 10 sample cycles from the swap at the
  testbench's clock periods, and does not check by itself that the swap met
  the fetch.
- `make scan-shift` and `make tm2-spacing` list final databases as
  prerequisites, so a changed flow input starts the flow again from them.
- One make call that names the partition's and the top's targets together
  synthesizes the top on the partition's placed views, since the Makefile
  chooses the views when it starts; run `antenna-base` saw that top stop
  in the clock tree stage (DPL-0036). Each level needs a call of its own,
  as `make signoff` makes them.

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
    make antenna-strict  # antenna ratios of both GDS files, macros included, diffusion counted from the metal that joins it
    make scan-shift      # scan shift simulation of the final netlists, chain order checked
    make mutant-proofs   # equivalence proofs of surviving mutants
    bash tb/run.sh       # testbench runs alone

Each own check has a self-test target that must see it fail on a bad input
(`flat-timing-selftest`, `top-eco-selftest`, `standby-power-selftest`, `gate-latency-selftest`,
`tm2-selftest`, `antenna-strict-selftest`, `scan-shift-selftest`, `views-check-selftest`,
`budgets-selftest`, `budgets-doc-selftest`, `mutant-proofs-selftest`, `signoff-summary-selftest`).
Stages run with `NUM_CORES=8`, and results repeat at that thread count.
