# Olivaceous-LPC, derivative C0: stepping B0 on the compact outline
# B0's patched RTL is built by 'make b0-rtl' into build/b0/rtl, which eco/b0/design.json names.
include = ["signoff/lpc_c0.limits.toml", "signoff/lpc_c0.power.toml"]
design = "eco/b0/design.json"
patience = 4

[vars]
flow = "build/c0/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/lpc/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/lpc/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/lpc/$variant/6_final.gds"

# own benches: the held-product check of the gated multiplier over the workload and the reset runs,
# core resets while a remote beat waits in its gated slot, counter saturation, and the pairing limits
# (a lost remote marker beat, lost start beats with backlogged and with real-time sources)
[[extra_bench]]
top = "lpc_tb"
files = ["tb/lpc_tb_if.sv", "tb/lpc_reference.sv", "tb/lpc_tb_pkg.sv", "tb/lpc_tb.sv", "tb/lpc_b0_product_check.sv"]
defines = ["LPC_REVISION=2"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=resets", "+test=reset_lag", "+test=tready_reset"]

[[extra_bench]]
top = "lpc_b0_tb"
files = ["tb/lpc_tb_if.sv", "tb/lpc_reference.sv", "tb/lpc_tb_pkg.sv", "tb/lpc_b0_tb_pkg.sv", "tb/lpc_b0_tb.sv", "tb/lpc_b0_product_check.sv"]
defines = ["LPC_REVISION=2"]
timescale = "1ns/1ps"
plusargs = ["+test=remote_reset", "+test=saturation", "+test=lost_remote_marker", "+test=backlog_lost_start", "+test=paced_lost_starts", "+test=lost_one_sample_marker", "+test=backlog_lost_twice", "+test=mixed_lost_twice"]

# hand-off views, built by make views-c0 and compared with the committed copies
[[rebuilt]]
committed = "views/c0/lpc.lef"
built = "build/views/c0/lpc.lef"

[[rebuilt]]
committed = "views/c0/lpc_func_*.lib"
built = "build/views/c0/lpc_func_*.lib"

# as for A0 and B0, the kit's extra rules run on their own
[decks]
extra_rules = false
# The kit's latch-up deck runs flat on one core and does not finish on this die within a session, so
# the project's own deck of its rules LU.c and LU.c1, run in tiles, stands in (signoff/pending).
own = ["signoff/lpc_latchup.drc"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lpc_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lpc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement, and functional mode holds scan_en low"

# ports that the register map leaves idle
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[25]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "responses are OKAY or SLVERR only, and every register is at most 16 bits wide; the upper read bits are zero but where the ID constant has a one"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_rem_tuser[2]"]
reason = "registers are word-addressed and at most 16 bits wide; the remote clutter bit is not used, since the local markers decide"
