# ----------------------------------------------------------------------------
# kpb_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/kpb_top.limits.toml"
design  = "design.json"
patience = 4

# The final layout is the ECO's flow variant. A run on the routed database
# before it takes -D flow=base, and one on an earlier database, for the
# checks that need no layout, -D flow=base -D stage=4_cts.
[vars]
flow  = "eco"
stage = "6_final"

[files]
synth = "build/kpb_top/results/ihp-sg13g2/kpb_top/base/1_2_yosys.v"
odb   = "build/kpb_top/results/ihp-sg13g2/kpb_top/$flow/$stage.odb"
gds   = "build/kpb_top/results/ihp-sg13g2/kpb_top/$flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/kpb_top/kpb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kpb_top/kpb_top.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "kpb_beam"
lef  = "build/kpb_beam/views/final/kpb_beam.lef"
gds  = "build/kpb_beam/results/ihp-sg13g2/kpb_beam/base/6_final.gds"
lib  = { slow = "build/kpb_beam/views/final/kpb_beam_slow.lib", typical = "build/kpb_beam/views/final/kpb_beam_typ.lib", fast = "build/kpb_beam/views/final/kpb_beam_fast.lib" }

# ============================================================================
# Port budgets
# ============================================================================
# The specification budgets the scan ports in mode shift only. In mode func
# they carry no data and get a quarter of their clock's period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["smp_rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_hclk_reset.far_copy_n", "u_smp_reset.far_copy_n"]
reason = "each domain's synchronized reset, the data input of a two-flop synchronizer in the other domain, which that domain's own reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bank_fetch.u_request.req", "u_bank_fetch.u_respond.ack",
          "u_config.u_request.req", "u_config.u_respond.ack",
          "u_snapshot.u_request.req", "u_snapshot.u_respond.ack",
          "u_swap_event.req", "u_swap_event.ack"]
reason = "request and acknowledge of the four-phase handshakes, each a level from a register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.readout_bank"]
reason = "readout bank, a level that changes once an integration, shown in the status register"

[[crossing]]
scheme = "qualified"
from   = ["u_config.shadow_*"]
to     = ["u_config.pending"]
reason = "shadow configuration, held while the apply request is up and taken once the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.snap_released", "u_snapshot.snap_pauses", "u_snapshot.snap_dropped", "u_snapshot.snap_blanked"]
to     = ["u_snapshot.released", "u_snapshot.pauses", "u_snapshot.dropped", "u_snapshot.blanked"]
reason = "snapshot counters, held from the acknowledge until the request falls and taken once the acknowledge is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.dp_addr"]
to     = ["u_bank_fetch.beam_q", "u_bank_fetch.pair_q"]
reason = "bank word address, held while the fetch request is up and taken once the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_bank_fetch.response"]
to     = ["u_bank_fetch.kept_data"]
reason = "fetched bank word, held from the acknowledge until the request falls and taken once the acknowledge is synchronized"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hwdata[16]", "hwdata[17]",
          "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
          "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite inputs that carry no meaning for this slave: byte lanes, the sequential bit, bursts and protection are ignored, and no register field reaches above bit 15"
