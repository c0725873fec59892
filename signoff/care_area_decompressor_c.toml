# Care-area decompressor, revision C: revision B with the per-lane stall counters
include = "signoff/care_area_decompressor_c.limits.toml"
name = "care_area_decompressor_c"
design = "design_c.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
