include = "signoff/riom_tpu.limits.toml"
design = "design.json"
patience = 4

# A run kept in another build folder is judged with -D build=FOLDER.
[vars]
build = "build/riom_tpu"

[files]
synth = "$build/synth/riom_tpu.v"
odb = "$build/final/riom_tpu.odb"
gds = "$build/final/riom_tpu.gds"

# The chains are stitched by location at placement, so the scan ports are
# rewired there and the netlists compare with scan held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, in ten chains by location"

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

# Power is read over the measured loops of the full-load run, after the
# programs are loaded.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
