include = "signoff/dorado_exc.limits.toml"
design = "designs/dorado_exc.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_coupling.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_mask_stuck.patch"
fails = "bench"
