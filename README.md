# KPB kurtosis and pulse-blanking detector

KPB is the four-beam kurtosis and pulse-blanking detector of a spaceborne
L-band radiometer's polarimetric processor, in IHP SG13G2 at 136 MHz. It blanks
radio-frequency interference pulses in the V and H samples of four beams, with
guards on both sides, and adds the moments and cross-correlations of clean
256-sample windows into ping-pong moment banks that a host reads over
AHB-Lite. The design has two levels: the beam partition `kpb_beam`, hardened
once and placed four times, and the top `kpb_top`.

The specification is `doc/plan.rst` and the ports and registers are in
`doc/interface.rst`.

## Status

Work in progress: specification and sign-off configuration only. Nothing is
signed off.

## Tools

The project needs the machine's installed tools: the sign-off command
`signoff`, Verilator, Icarus Verilog, Yosys, OpenROAD with
OpenROAD-flow-scripts, KLayout and the IHP SG13G2 kit.

## Test

    make ci
