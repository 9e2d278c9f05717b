# Olivaceous-LPC, revision A0: the kit's extra DRC rules alone, which the whole run leaves out
# Run with: signoff run signoff/lpc_extra_rules.toml --only drc
include = "signoff/lpc.limits.toml"
name = "lpc"
design = "design.json"
patience = 8

[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/lpc/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/lpc/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/lpc/$variant/6_final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["flow/constraints/lpc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
