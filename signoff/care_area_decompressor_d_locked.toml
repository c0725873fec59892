# Care-area decompressor, revision D: the locked testbench, unchanged, on revision D's RTL
include = "signoff/care_area_decompressor_d.limits.toml"
name = "care_area_decompressor_d-locked"
design = "design_d_locked.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan inputs held low, as in revision C1
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
