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

The partition `kpb_beam` is signed off: its whole sign-off run gives SIGNOFF
PASS (run `beam-route-final`, flow and RTL of commit ea72c8d, figures in
`runs/signoff.csv`). Top figures come from the RTL of commit 88bf183 and
the flow of commit 958a9fc, testbench figures from the RTL of
that commit too. The top `kpb_top` is placed and has a clock tree, but its routing does not
converge yet, so the block as a whole is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 100% | 100% | testbench `test=workload`, RTL |
| Decision latency | at most 10 cycles | 8 cycles | testbench `test=workload`, RTL |
| West-to-east latency at D = 255 | at most 260 cycles | 259 cycles | testbench `test=workload`, RTL |
| Partition setup, 136 MHz, slow corner | slack ≥ 0 | +0.340 ns | `beam-route-final`, sign-off |
| Partition hold, fast corner | slack ≥ 0 | +0.057 ns | `beam-route-final`, sign-off |
| Partition utilization | 53% | 52.3% | `beam-route-final`, sign-off |
| Partition static IR drop | 1.5% | 0.11% | `beam-route-final`, sign-off |
| Partition DRC, LVS | clean | clean | `beam-route-final`, sign-off |
| Partition coverage | 90% lines and branches | 99.9%, 99.7% | `beam-route-final`, sign-off |
| Mutants caught, partition | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `beam-route-final`, sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` in CI |
| Top setup, slow corner | slack ≥ 0 | −0.17 ns placed; global route on Metal1 to Metal5 did not converge | `top-place-c`, `top-route-1` |
| Top hold, IR drop, DRC, LVS | | not measured (not routed) | |
| Flat timing across both levels | slack ≥ 0 | not run | |
| Standby power | at most 15% of full load | not measured | |
| Die outline | 1.6:1 | 3544 × 2215 µm, 1.600 | `top-place-c` |
| Channels between partitions | at most 40 µm | 40 µm | `top-place-c` |
| Cells (estimate 82,000) | | 108,271 synthesized | `beam-place-b`, `top-place-c` |

## Closed and open

Closed: the specification with its cycle timing and sizes, the interface,
the review table, the RTL of both levels, the reference model and the
self-checking testbench (eight runs, all passing), mutation testing, the
Icarus four-state reset check, the constraints of both levels in modes
`func` and `shift`, the flow of both levels through detailed placement with
scan flops and clock gates, the scan shift simulation of the placed netlists
(all 11 chains), and the partition from placement to GDS with its routed
views, signed off.

Open, as listed in `signoff/pending`: the top's routing, which does not
converge on Metal1 to Metal5 because the banks block both upright layers
below TopMetal1 (a floorplan change is needed), the top's clock skew at the
partition boundary (up to 3 ns after the first clock tree), its GDS and its
whole sign-off run; flat timing across the levels; standby power,
the TopMetal2 spacing check and the latencies on the final netlists; the
scan shift simulation on the final netlists. The RTL is not frozen.

## Known weaknesses

- The flow's own IR report gives 1.59% on VDD of the partition at a
  vectorless 135 mW, against sign-off's 0.11% at the workload's 48 mW. The
  two were not reconciled.
- The partition's routed timing views use nominal extraction at every
  corner, so the slow view is optimistic for the top.
- The scan shift check measures each chain's length, so a chain of the right
  length in the wrong order would pass, and it runs on placed netlists only.
- Five partition mutants and two top mutants survive; the reasons given in
  `doc/verification.rst` were not checked with a formal tool.
- The testbench checks the return of a beam to standby only through its
  outputs, and checks the drop count of sleeping beams as a range.

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff` (only its SIGNOFF PASS counts as sign-off), Verilator, Icarus
Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts, KLayout, and the IHP
SG13G2 kit with its SRAM macros. Layout pictures need `xvfb-run`.

## Build and test

    make ci            # the test command: bench, mutants, checks, flow to placement
    make beam-final    # partition to GDS
    make scan-shift    # scan shift simulation of the placed netlists
    make beam-place    # partition through detailed placement
    make top-place     # top through detailed placement
    bash tb/run.sh     # testbench runs alone
