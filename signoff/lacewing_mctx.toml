include = "signoff/lacewing_mctx.limits.toml"
name = "lacewing_mctx-$stepping"
design = "design.json"

[vars]
stepping = "a"

[files]
synth = "build/flow/$stepping/synth.v"
odb = "build/flow/$stepping/final.odb"
gds = "build/flow/$stepping/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
