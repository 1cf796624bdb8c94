# KPB kurtosis and pulse-blanking detector

KPB is the four-beam kurtosis and pulse-blanking detector of a spaceborne
L-band radiometer's polarimetric processor, in IHP SG13G2 at 136 MHz. It blanks
radio-frequency interference pulses in the V and H samples of four beams, with
guards on both sides, and adds the moments and cross-correlations of clean
256-sample windows into ping-pong moment banks that a host reads over
AHB-Lite. The design has two levels: the beam partition `kpb_beam`, hardened
once and placed four times, and the top `kpb_top` with eight moment banks.

![Top level after detailed placement, run top-place-c](runs/top_place_c.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst` and the
testbench in `doc/verification.rst`. Run records are in `runs/`.

## Targets and results

Figures come from the commit that adds this table (see `git log -1 README.md`)
and from the runs named. Nothing is signed off: the design has been placed at
both levels but not yet routed, and the sign-off command has run only its
function, constraint and lock checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | testbench `test=workload`, RTL |
| Decision latency | at most 10 cycles | 8 cycles | testbench `test=workload`, RTL |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles | testbench `test=workload`, RTL |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Setup at 136 MHz, slow corner, partition | WNS ≥ 0 | −0.02 ns placed, not routed | `beam-place-b` |
| Setup, slow corner, top | WNS ≥ 0 | −0.17 ns placed, not routed | `top-place-c` |
| Hold, fast corner | WNS ≥ 0 | not measured (no clock tree) | |
| Partition utilization | 53% | 48.9% placed (final database not built) | `beam-place-b` |
| Die outline | 1.6:1 | 3544 × 2215 µm, 1.600 | `top-place-c` |
| Channels between partitions | at most 40 µm | 40 µm | `top-place-c` |
| Static IR drop | 1.5% + 1.5% | not measured | |
| Standby power | at most 15% of full load | not measured | |
| DRC, LVS | clean | not run | |
| Cells (estimate 82,000) | | 108,271 synthesized | `beam-place-b`, `top-place-c` |

## Closed and open

Closed: the specification with its cycle timing and sizes, the interface,
the review table, the RTL of both levels, the reference model and the
self-checking testbench (eight runs, all passing), mutation testing, the
Icarus four-state reset check, the constraints of both levels in modes
`func` and `shift` (the sign-off tool's early checks pass), and the flow of
both levels through detailed placement with scan flops and clock gates.

Open: clock trees, routing, GDS and the partition's routed views; the whole
sign-off run at both levels; flat timing across the levels; standby power,
IR drop and latency on the final netlists; the scan shift simulation; coverage
(from RTL freeze); the TopMetal2 spacing check. The RTL is not frozen.

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff` (only its SIGNOFF PASS counts as sign-off), Verilator, Icarus
Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts, KLayout, and the IHP
SG13G2 kit with its SRAM macros. Layout pictures need `xvfb-run`.

## Build and test

    make ci            # the test command: bench, mutants, checks, flow to placement
    make beam-place    # partition through detailed placement
    make top-place     # top through detailed placement
    bash tb/run.sh     # testbench runs alone
