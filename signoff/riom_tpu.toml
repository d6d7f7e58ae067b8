include = "signoff/riom_tpu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/riom_tpu/synth/riom_tpu.v"
odb = "build/riom_tpu/final/riom_tpu.odb"
gds = "build/riom_tpu/final/riom_tpu.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
