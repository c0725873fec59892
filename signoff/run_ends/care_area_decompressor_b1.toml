# Care-area decompressor, stepping B1 with run ends (release 1.8): the stepping on the routed layout of revision B with run ends
include = "signoff/care_area_decompressor_b1.limits.toml"
name = "care_area_decompressor_b1"
design = "design_run_ends_b1.json"

[vars]
layout = "build/run_ends/revision_b1/final/care_area_decompressor"
revision_b = "build/run_ends/revision_b/final/care_area_decompressor"

[files]
synth = "build/run_ends/revision_b1/synth/care_area_decompressor.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/revision_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision_b.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_code_buffer.write_gray", "g_lane[*].u_code_buffer.captured_gray"]
reason = "code-buffer pointers, Gray-coded, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_flag", "u_register_file.acknowledge"]
reason = "register handshake, one toggle each way, three flops at each end"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core out of reset and flush done, a level that lets the stream side take beats"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_address", "u_ahb_slave.hold_write", "u_ahb_slave.hold_data"]
reason = "held from before the request toggle until the acknowledge returns; the core copies them when its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "held from before the acknowledge toggle until the next access; the fabric side takes it when its synchronized acknowledge changes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "each raw reset asserts at once and is released through a reset synchronizer in each domain"

# Inputs the function never reads
[[allow]]
what = "unread_input"
names = ["offset_data[0]", "offset_data[1]", "offset_data[2]", "offset_data[3]", "offset_data[4]", "offset_data[5]", "offset_data[6]", "offset_data[7]", "offset_data[8]", "offset_data[9]", "offset_data[10]"]
reason = "the offset is rounded to the nearest whole pixel, which needs only the half-pixel bit (11) and above"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are treated alike, so only HTRANS[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "no register has a writable bit in 30:28"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[20]", "s_axis_tdata[21]", "s_axis_tdata[22]", "s_axis_tdata[23]", "s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]"]
reason = "code bits 27:20 of each word of a beat are ignored, so they are not stored"

# The routed layout of revision B, as the flow builds it. Revision B has no
# spare cells, so the ECO adds and places the few cells of the fix. The four
# flops that the fix adds (the third stage and the flush delay in the core, the
# third stage and the core-in-reset delay in the slave) join clk_core and
# clk_fabric as sinks of their own. Each clock reaches them through a tap
# cell on one of its buf_16 nets and a buf_16 of their own, because a flop's
# clock pin there would move that net's sinks by more than 1 ps. A branch
# longer than 300 um takes a repeater halfway, which keeps its clock slew
# within the limit; on this layout only clk_fabric's branch (377 um) does.
[frozen]
start = "$revision_b.def"
except = ["u_register_file.request_synced$_DFF_PN0_", "u_register_file.flush_delay$_DFF_PN0_",
    "u_ahb_slave.acknowledge_synced$_DFF_PN0_", "u_ahb_slave.core_in_reset_delay$_DFF_PN0_",
    "eco_b1_clk_core_tap", "eco_b1_clk_core_driver", "eco_b1_clk_fabric_tap", "eco_b1_clk_fabric_driver",
    "eco_b1_clk_fabric_repeater"]

# Supply feed points where the assumed TopMetal2 grid of the top crosses the
# block's TopMetal1 straps, written by scripts/power_sources.py from the final DEF
[power]
sources.VDD = [["TopMetal1", 67.760, 25.000], ["TopMetal1", 67.760, 125.000], ["TopMetal1", 67.760, 225.000], ["TopMetal1", 67.760, 325.000], ["TopMetal1", 67.760, 425.000], ["TopMetal1", 67.760, 525.000], ["TopMetal1", 67.760, 625.000], ["TopMetal1", 67.760, 725.000], ["TopMetal1", 67.760, 825.000], ["TopMetal1", 67.760, 925.000], ["TopMetal1", 67.760, 1025.000], ["TopMetal1", 67.760, 1125.000], ["TopMetal1", 67.760, 1225.000], ["TopMetal1", 67.760, 1325.000], ["TopMetal1", 67.760, 1425.000], ["TopMetal1", 67.760, 1525.000], ["TopMetal1", 131.600, 25.000], ["TopMetal1", 131.600, 125.000], ["TopMetal1", 131.600, 225.000], ["TopMetal1", 131.600, 325.000], ["TopMetal1", 131.600, 425.000], ["TopMetal1", 131.600, 525.000], ["TopMetal1", 131.600, 625.000], ["TopMetal1", 131.600, 725.000], ["TopMetal1", 131.600, 825.000], ["TopMetal1", 131.600, 925.000], ["TopMetal1", 131.600, 1025.000], ["TopMetal1", 131.600, 1125.000], ["TopMetal1", 131.600, 1225.000], ["TopMetal1", 131.600, 1325.000], ["TopMetal1", 131.600, 1425.000], ["TopMetal1", 131.600, 1525.000], ["TopMetal1", 195.440, 25.000], ["TopMetal1", 195.440, 125.000], ["TopMetal1", 195.440, 225.000], ["TopMetal1", 195.440, 325.000], ["TopMetal1", 195.440, 425.000], ["TopMetal1", 195.440, 525.000], ["TopMetal1", 195.440, 625.000], ["TopMetal1", 195.440, 725.000], ["TopMetal1", 195.440, 825.000], ["TopMetal1", 195.440, 925.000], ["TopMetal1", 195.440, 1025.000], ["TopMetal1", 195.440, 1125.000], ["TopMetal1", 195.440, 1225.000], ["TopMetal1", 195.440, 1325.000], ["TopMetal1", 195.440, 1425.000], ["TopMetal1", 195.440, 1525.000], ["TopMetal1", 259.280, 25.000], ["TopMetal1", 259.280, 125.000], ["TopMetal1", 259.280, 225.000], ["TopMetal1", 259.280, 325.000], ["TopMetal1", 259.280, 425.000], ["TopMetal1", 259.280, 525.000], ["TopMetal1", 259.280, 625.000], ["TopMetal1", 259.280, 725.000], ["TopMetal1", 259.280, 825.000], ["TopMetal1", 259.280, 925.000], ["TopMetal1", 259.280, 1025.000], ["TopMetal1", 259.280, 1125.000], ["TopMetal1", 259.280, 1225.000], ["TopMetal1", 259.280, 1325.000], ["TopMetal1", 259.280, 1425.000], ["TopMetal1", 259.280, 1525.000], ["TopMetal1", 323.120, 25.000], ["TopMetal1", 323.120, 125.000], ["TopMetal1", 323.120, 225.000], ["TopMetal1", 323.120, 325.000], ["TopMetal1", 323.120, 425.000], ["TopMetal1", 323.120, 525.000], ["TopMetal1", 323.120, 625.000], ["TopMetal1", 323.120, 725.000], ["TopMetal1", 323.120, 825.000], ["TopMetal1", 323.120, 925.000], ["TopMetal1", 323.120, 1025.000], ["TopMetal1", 323.120, 1125.000], ["TopMetal1", 323.120, 1225.000], ["TopMetal1", 323.120, 1325.000], ["TopMetal1", 323.120, 1425.000], ["TopMetal1", 323.120, 1525.000], ["TopMetal1", 386.960, 25.000], ["TopMetal1", 386.960, 125.000], ["TopMetal1", 386.960, 225.000], ["TopMetal1", 386.960, 325.000], ["TopMetal1", 386.960, 425.000], ["TopMetal1", 386.960, 525.000], ["TopMetal1", 386.960, 625.000], ["TopMetal1", 386.960, 725.000], ["TopMetal1", 386.960, 825.000], ["TopMetal1", 386.960, 925.000], ["TopMetal1", 386.960, 1025.000], ["TopMetal1", 386.960, 1125.000], ["TopMetal1", 386.960, 1225.000], ["TopMetal1", 386.960, 1325.000], ["TopMetal1", 386.960, 1425.000], ["TopMetal1", 386.960, 1525.000], ["TopMetal1", 450.800, 25.000], ["TopMetal1", 450.800, 125.000], ["TopMetal1", 450.800, 225.000], ["TopMetal1", 450.800, 325.000], ["TopMetal1", 450.800, 425.000], ["TopMetal1", 450.800, 525.000], ["TopMetal1", 450.800, 625.000], ["TopMetal1", 450.800, 725.000], ["TopMetal1", 450.800, 825.000], ["TopMetal1", 450.800, 925.000], ["TopMetal1", 450.800, 1025.000], ["TopMetal1", 450.800, 1125.000], ["TopMetal1", 450.800, 1225.000], ["TopMetal1", 450.800, 1325.000], ["TopMetal1", 450.800, 1425.000], ["TopMetal1", 450.800, 1525.000], ["TopMetal1", 514.640, 25.000], ["TopMetal1", 514.640, 125.000], ["TopMetal1", 514.640, 225.000], ["TopMetal1", 514.640, 325.000], ["TopMetal1", 514.640, 425.000], ["TopMetal1", 514.640, 525.000], ["TopMetal1", 514.640, 625.000], ["TopMetal1", 514.640, 725.000], ["TopMetal1", 514.640, 825.000], ["TopMetal1", 514.640, 925.000], ["TopMetal1", 514.640, 1025.000], ["TopMetal1", 514.640, 1125.000], ["TopMetal1", 514.640, 1225.000], ["TopMetal1", 514.640, 1325.000], ["TopMetal1", 514.640, 1425.000], ["TopMetal1", 514.640, 1525.000], ["TopMetal1", 578.480, 25.000], ["TopMetal1", 578.480, 125.000], ["TopMetal1", 578.480, 225.000], ["TopMetal1", 578.480, 325.000], ["TopMetal1", 578.480, 425.000], ["TopMetal1", 578.480, 525.000], ["TopMetal1", 578.480, 625.000], ["TopMetal1", 578.480, 725.000], ["TopMetal1", 578.480, 825.000], ["TopMetal1", 578.480, 925.000], ["TopMetal1", 578.480, 1025.000], ["TopMetal1", 578.480, 1125.000], ["TopMetal1", 578.480, 1225.000], ["TopMetal1", 578.480, 1325.000], ["TopMetal1", 578.480, 1425.000], ["TopMetal1", 578.480, 1525.000], ["TopMetal1", 642.320, 25.000], ["TopMetal1", 642.320, 125.000], ["TopMetal1", 642.320, 225.000], ["TopMetal1", 642.320, 325.000], ["TopMetal1", 642.320, 425.000], ["TopMetal1", 642.320, 525.000], ["TopMetal1", 642.320, 625.000], ["TopMetal1", 642.320, 725.000], ["TopMetal1", 642.320, 825.000], ["TopMetal1", 642.320, 925.000], ["TopMetal1", 642.320, 1025.000], ["TopMetal1", 642.320, 1125.000], ["TopMetal1", 642.320, 1225.000], ["TopMetal1", 642.320, 1325.000], ["TopMetal1", 642.320, 1425.000], ["TopMetal1", 642.320, 1525.000], ["TopMetal1", 706.160, 25.000], ["TopMetal1", 706.160, 125.000], ["TopMetal1", 706.160, 225.000], ["TopMetal1", 706.160, 325.000], ["TopMetal1", 706.160, 425.000], ["TopMetal1", 706.160, 525.000], ["TopMetal1", 706.160, 625.000], ["TopMetal1", 706.160, 725.000], ["TopMetal1", 706.160, 825.000], ["TopMetal1", 706.160, 925.000], ["TopMetal1", 706.160, 1025.000], ["TopMetal1", 706.160, 1125.000], ["TopMetal1", 706.160, 1225.000], ["TopMetal1", 706.160, 1325.000], ["TopMetal1", 706.160, 1425.000], ["TopMetal1", 706.160, 1525.000], ["TopMetal1", 770.000, 25.000], ["TopMetal1", 770.000, 125.000], ["TopMetal1", 770.000, 225.000], ["TopMetal1", 770.000, 325.000], ["TopMetal1", 770.000, 425.000], ["TopMetal1", 770.000, 525.000], ["TopMetal1", 770.000, 625.000], ["TopMetal1", 770.000, 725.000], ["TopMetal1", 770.000, 825.000], ["TopMetal1", 770.000, 925.000], ["TopMetal1", 770.000, 1025.000], ["TopMetal1", 770.000, 1125.000], ["TopMetal1", 770.000, 1225.000], ["TopMetal1", 770.000, 1325.000], ["TopMetal1", 770.000, 1425.000], ["TopMetal1", 770.000, 1525.000], ["TopMetal1", 833.840, 25.000], ["TopMetal1", 833.840, 125.000], ["TopMetal1", 833.840, 225.000], ["TopMetal1", 833.840, 325.000], ["TopMetal1", 833.840, 425.000], ["TopMetal1", 833.840, 525.000], ["TopMetal1", 833.840, 625.000], ["TopMetal1", 833.840, 725.000], ["TopMetal1", 833.840, 825.000], ["TopMetal1", 833.840, 925.000], ["TopMetal1", 833.840, 1025.000], ["TopMetal1", 833.840, 1125.000], ["TopMetal1", 833.840, 1225.000], ["TopMetal1", 833.840, 1325.000], ["TopMetal1", 833.840, 1425.000], ["TopMetal1", 833.840, 1525.000], ["TopMetal1", 897.680, 25.000], ["TopMetal1", 897.680, 125.000], ["TopMetal1", 897.680, 225.000], ["TopMetal1", 897.680, 325.000], ["TopMetal1", 897.680, 425.000], ["TopMetal1", 897.680, 525.000], ["TopMetal1", 897.680, 625.000], ["TopMetal1", 897.680, 725.000], ["TopMetal1", 897.680, 825.000], ["TopMetal1", 897.680, 925.000], ["TopMetal1", 897.680, 1025.000], ["TopMetal1", 897.680, 1125.000], ["TopMetal1", 897.680, 1225.000], ["TopMetal1", 897.680, 1325.000], ["TopMetal1", 897.680, 1425.000], ["TopMetal1", 897.680, 1525.000], ["TopMetal1", 961.520, 25.000], ["TopMetal1", 961.520, 125.000], ["TopMetal1", 961.520, 225.000], ["TopMetal1", 961.520, 325.000], ["TopMetal1", 961.520, 425.000], ["TopMetal1", 961.520, 525.000], ["TopMetal1", 961.520, 625.000], ["TopMetal1", 961.520, 725.000], ["TopMetal1", 961.520, 825.000], ["TopMetal1", 961.520, 925.000], ["TopMetal1", 961.520, 1025.000], ["TopMetal1", 961.520, 1125.000], ["TopMetal1", 961.520, 1225.000], ["TopMetal1", 961.520, 1325.000], ["TopMetal1", 961.520, 1425.000], ["TopMetal1", 961.520, 1525.000], ["TopMetal1", 1025.360, 25.000], ["TopMetal1", 1025.360, 125.000], ["TopMetal1", 1025.360, 225.000], ["TopMetal1", 1025.360, 325.000], ["TopMetal1", 1025.360, 425.000], ["TopMetal1", 1025.360, 525.000], ["TopMetal1", 1025.360, 625.000], ["TopMetal1", 1025.360, 725.000], ["TopMetal1", 1025.360, 825.000], ["TopMetal1", 1025.360, 925.000], ["TopMetal1", 1025.360, 1025.000], ["TopMetal1", 1025.360, 1125.000], ["TopMetal1", 1025.360, 1225.000], ["TopMetal1", 1025.360, 1325.000], ["TopMetal1", 1025.360, 1425.000], ["TopMetal1", 1025.360, 1525.000], ["TopMetal1", 1089.200, 25.000], ["TopMetal1", 1089.200, 125.000], ["TopMetal1", 1089.200, 225.000], ["TopMetal1", 1089.200, 325.000], ["TopMetal1", 1089.200, 425.000], ["TopMetal1", 1089.200, 525.000], ["TopMetal1", 1089.200, 625.000], ["TopMetal1", 1089.200, 725.000], ["TopMetal1", 1089.200, 825.000], ["TopMetal1", 1089.200, 925.000], ["TopMetal1", 1089.200, 1025.000], ["TopMetal1", 1089.200, 1125.000], ["TopMetal1", 1089.200, 1225.000], ["TopMetal1", 1089.200, 1325.000], ["TopMetal1", 1089.200, 1425.000], ["TopMetal1", 1089.200, 1525.000], ["TopMetal1", 1153.040, 25.000], ["TopMetal1", 1153.040, 125.000], ["TopMetal1", 1153.040, 225.000], ["TopMetal1", 1153.040, 325.000], ["TopMetal1", 1153.040, 425.000], ["TopMetal1", 1153.040, 525.000], ["TopMetal1", 1153.040, 625.000], ["TopMetal1", 1153.040, 725.000], ["TopMetal1", 1153.040, 825.000], ["TopMetal1", 1153.040, 925.000], ["TopMetal1", 1153.040, 1025.000], ["TopMetal1", 1153.040, 1125.000], ["TopMetal1", 1153.040, 1225.000], ["TopMetal1", 1153.040, 1325.000], ["TopMetal1", 1153.040, 1425.000], ["TopMetal1", 1153.040, 1525.000], ["TopMetal1", 1216.880, 25.000], ["TopMetal1", 1216.880, 125.000], ["TopMetal1", 1216.880, 225.000], ["TopMetal1", 1216.880, 325.000], ["TopMetal1", 1216.880, 425.000], ["TopMetal1", 1216.880, 525.000], ["TopMetal1", 1216.880, 625.000], ["TopMetal1", 1216.880, 725.000], ["TopMetal1", 1216.880, 825.000], ["TopMetal1", 1216.880, 925.000], ["TopMetal1", 1216.880, 1025.000], ["TopMetal1", 1216.880, 1125.000], ["TopMetal1", 1216.880, 1225.000], ["TopMetal1", 1216.880, 1325.000], ["TopMetal1", 1216.880, 1425.000], ["TopMetal1", 1216.880, 1525.000], ["TopMetal1", 1280.720, 25.000], ["TopMetal1", 1280.720, 125.000], ["TopMetal1", 1280.720, 225.000], ["TopMetal1", 1280.720, 325.000], ["TopMetal1", 1280.720, 425.000], ["TopMetal1", 1280.720, 525.000], ["TopMetal1", 1280.720, 625.000], ["TopMetal1", 1280.720, 725.000], ["TopMetal1", 1280.720, 825.000], ["TopMetal1", 1280.720, 925.000], ["TopMetal1", 1280.720, 1025.000], ["TopMetal1", 1280.720, 1125.000], ["TopMetal1", 1280.720, 1225.000], ["TopMetal1", 1280.720, 1325.000], ["TopMetal1", 1280.720, 1425.000], ["TopMetal1", 1280.720, 1525.000], ["TopMetal1", 1344.560, 25.000], ["TopMetal1", 1344.560, 125.000], ["TopMetal1", 1344.560, 225.000], ["TopMetal1", 1344.560, 325.000], ["TopMetal1", 1344.560, 425.000], ["TopMetal1", 1344.560, 525.000], ["TopMetal1", 1344.560, 625.000], ["TopMetal1", 1344.560, 725.000], ["TopMetal1", 1344.560, 825.000], ["TopMetal1", 1344.560, 925.000], ["TopMetal1", 1344.560, 1025.000], ["TopMetal1", 1344.560, 1125.000], ["TopMetal1", 1344.560, 1225.000], ["TopMetal1", 1344.560, 1325.000], ["TopMetal1", 1344.560, 1425.000], ["TopMetal1", 1344.560, 1525.000], ["TopMetal1", 1408.400, 25.000], ["TopMetal1", 1408.400, 125.000], ["TopMetal1", 1408.400, 225.000], ["TopMetal1", 1408.400, 325.000], ["TopMetal1", 1408.400, 425.000], ["TopMetal1", 1408.400, 525.000], ["TopMetal1", 1408.400, 625.000], ["TopMetal1", 1408.400, 725.000], ["TopMetal1", 1408.400, 825.000], ["TopMetal1", 1408.400, 925.000], ["TopMetal1", 1408.400, 1025.000], ["TopMetal1", 1408.400, 1125.000], ["TopMetal1", 1408.400, 1225.000], ["TopMetal1", 1408.400, 1325.000], ["TopMetal1", 1408.400, 1425.000], ["TopMetal1", 1408.400, 1525.000], ["TopMetal1", 1472.240, 25.000], ["TopMetal1", 1472.240, 125.000], ["TopMetal1", 1472.240, 225.000], ["TopMetal1", 1472.240, 325.000], ["TopMetal1", 1472.240, 425.000], ["TopMetal1", 1472.240, 525.000], ["TopMetal1", 1472.240, 625.000], ["TopMetal1", 1472.240, 725.000], ["TopMetal1", 1472.240, 825.000], ["TopMetal1", 1472.240, 925.000], ["TopMetal1", 1472.240, 1025.000], ["TopMetal1", 1472.240, 1125.000], ["TopMetal1", 1472.240, 1225.000], ["TopMetal1", 1472.240, 1325.000], ["TopMetal1", 1472.240, 1425.000], ["TopMetal1", 1472.240, 1525.000], ["TopMetal1", 1536.080, 25.000], ["TopMetal1", 1536.080, 125.000], ["TopMetal1", 1536.080, 225.000], ["TopMetal1", 1536.080, 325.000], ["TopMetal1", 1536.080, 425.000], ["TopMetal1", 1536.080, 525.000], ["TopMetal1", 1536.080, 625.000], ["TopMetal1", 1536.080, 725.000], ["TopMetal1", 1536.080, 825.000], ["TopMetal1", 1536.080, 925.000], ["TopMetal1", 1536.080, 1025.000], ["TopMetal1", 1536.080, 1125.000], ["TopMetal1", 1536.080, 1225.000], ["TopMetal1", 1536.080, 1325.000], ["TopMetal1", 1536.080, 1425.000], ["TopMetal1", 1536.080, 1525.000], ["TopMetal1", 1599.920, 25.000], ["TopMetal1", 1599.920, 125.000], ["TopMetal1", 1599.920, 225.000], ["TopMetal1", 1599.920, 325.000], ["TopMetal1", 1599.920, 425.000], ["TopMetal1", 1599.920, 525.000], ["TopMetal1", 1599.920, 625.000], ["TopMetal1", 1599.920, 725.000], ["TopMetal1", 1599.920, 825.000], ["TopMetal1", 1599.920, 925.000], ["TopMetal1", 1599.920, 1025.000], ["TopMetal1", 1599.920, 1125.000], ["TopMetal1", 1599.920, 1225.000], ["TopMetal1", 1599.920, 1325.000], ["TopMetal1", 1599.920, 1425.000], ["TopMetal1", 1599.920, 1525.000], ["TopMetal1", 1663.760, 25.000], ["TopMetal1", 1663.760, 125.000], ["TopMetal1", 1663.760, 225.000], ["TopMetal1", 1663.760, 325.000], ["TopMetal1", 1663.760, 425.000], ["TopMetal1", 1663.760, 525.000], ["TopMetal1", 1663.760, 625.000], ["TopMetal1", 1663.760, 725.000], ["TopMetal1", 1663.760, 825.000], ["TopMetal1", 1663.760, 925.000], ["TopMetal1", 1663.760, 1025.000], ["TopMetal1", 1663.760, 1125.000], ["TopMetal1", 1663.760, 1225.000], ["TopMetal1", 1663.760, 1325.000], ["TopMetal1", 1663.760, 1425.000], ["TopMetal1", 1663.760, 1525.000], ["TopMetal1", 1727.600, 25.000], ["TopMetal1", 1727.600, 125.000], ["TopMetal1", 1727.600, 225.000], ["TopMetal1", 1727.600, 325.000], ["TopMetal1", 1727.600, 425.000], ["TopMetal1", 1727.600, 525.000], ["TopMetal1", 1727.600, 625.000], ["TopMetal1", 1727.600, 725.000], ["TopMetal1", 1727.600, 825.000], ["TopMetal1", 1727.600, 925.000], ["TopMetal1", 1727.600, 1025.000], ["TopMetal1", 1727.600, 1125.000], ["TopMetal1", 1727.600, 1225.000], ["TopMetal1", 1727.600, 1325.000], ["TopMetal1", 1727.600, 1425.000], ["TopMetal1", 1727.600, 1525.000], ["TopMetal1", 1791.440, 25.000], ["TopMetal1", 1791.440, 125.000], ["TopMetal1", 1791.440, 225.000], ["TopMetal1", 1791.440, 325.000], ["TopMetal1", 1791.440, 425.000], ["TopMetal1", 1791.440, 525.000], ["TopMetal1", 1791.440, 625.000], ["TopMetal1", 1791.440, 725.000], ["TopMetal1", 1791.440, 825.000], ["TopMetal1", 1791.440, 925.000], ["TopMetal1", 1791.440, 1025.000], ["TopMetal1", 1791.440, 1125.000], ["TopMetal1", 1791.440, 1225.000], ["TopMetal1", 1791.440, 1325.000], ["TopMetal1", 1791.440, 1425.000], ["TopMetal1", 1791.440, 1525.000], ["TopMetal1", 1855.280, 25.000], ["TopMetal1", 1855.280, 125.000], ["TopMetal1", 1855.280, 225.000], ["TopMetal1", 1855.280, 325.000], ["TopMetal1", 1855.280, 425.000], ["TopMetal1", 1855.280, 525.000], ["TopMetal1", 1855.280, 625.000], ["TopMetal1", 1855.280, 725.000], ["TopMetal1", 1855.280, 825.000], ["TopMetal1", 1855.280, 925.000], ["TopMetal1", 1855.280, 1025.000], ["TopMetal1", 1855.280, 1125.000], ["TopMetal1", 1855.280, 1225.000], ["TopMetal1", 1855.280, 1325.000], ["TopMetal1", 1855.280, 1425.000], ["TopMetal1", 1855.280, 1525.000], ["TopMetal1", 1919.120, 25.000], ["TopMetal1", 1919.120, 125.000], ["TopMetal1", 1919.120, 225.000], ["TopMetal1", 1919.120, 325.000], ["TopMetal1", 1919.120, 425.000], ["TopMetal1", 1919.120, 525.000], ["TopMetal1", 1919.120, 625.000], ["TopMetal1", 1919.120, 725.000], ["TopMetal1", 1919.120, 825.000], ["TopMetal1", 1919.120, 925.000], ["TopMetal1", 1919.120, 1025.000], ["TopMetal1", 1919.120, 1125.000], ["TopMetal1", 1919.120, 1225.000], ["TopMetal1", 1919.120, 1325.000], ["TopMetal1", 1919.120, 1425.000], ["TopMetal1", 1919.120, 1525.000], ["TopMetal1", 1982.960, 25.000], ["TopMetal1", 1982.960, 125.000], ["TopMetal1", 1982.960, 225.000], ["TopMetal1", 1982.960, 325.000], ["TopMetal1", 1982.960, 425.000], ["TopMetal1", 1982.960, 525.000], ["TopMetal1", 1982.960, 625.000], ["TopMetal1", 1982.960, 725.000], ["TopMetal1", 1982.960, 825.000], ["TopMetal1", 1982.960, 925.000], ["TopMetal1", 1982.960, 1025.000], ["TopMetal1", 1982.960, 1125.000], ["TopMetal1", 1982.960, 1225.000], ["TopMetal1", 1982.960, 1325.000], ["TopMetal1", 1982.960, 1425.000], ["TopMetal1", 1982.960, 1525.000], ["TopMetal1", 2046.800, 25.000], ["TopMetal1", 2046.800, 125.000], ["TopMetal1", 2046.800, 225.000], ["TopMetal1", 2046.800, 325.000], ["TopMetal1", 2046.800, 425.000], ["TopMetal1", 2046.800, 525.000], ["TopMetal1", 2046.800, 625.000], ["TopMetal1", 2046.800, 725.000], ["TopMetal1", 2046.800, 825.000], ["TopMetal1", 2046.800, 925.000], ["TopMetal1", 2046.800, 1025.000], ["TopMetal1", 2046.800, 1125.000], ["TopMetal1", 2046.800, 1225.000], ["TopMetal1", 2046.800, 1325.000], ["TopMetal1", 2046.800, 1425.000], ["TopMetal1", 2046.800, 1525.000], ["TopMetal1", 2062.760, 25.000], ["TopMetal1", 2062.760, 125.000], ["TopMetal1", 2062.760, 425.000], ["TopMetal1", 2062.760, 525.000], ["TopMetal1", 2062.760, 825.000], ["TopMetal1", 2062.760, 925.000], ["TopMetal1", 2062.760, 1225.000]]
sources.VSS = [["TopMetal1", 35.840, 75.000], ["TopMetal1", 35.840, 175.000], ["TopMetal1", 35.840, 275.000], ["TopMetal1", 35.840, 375.000], ["TopMetal1", 35.840, 475.000], ["TopMetal1", 35.840, 575.000], ["TopMetal1", 35.840, 675.000], ["TopMetal1", 35.840, 775.000], ["TopMetal1", 35.840, 875.000], ["TopMetal1", 35.840, 975.000], ["TopMetal1", 35.840, 1075.000], ["TopMetal1", 35.840, 1175.000], ["TopMetal1", 35.840, 1275.000], ["TopMetal1", 35.840, 1375.000], ["TopMetal1", 35.840, 1475.000], ["TopMetal1", 35.840, 1575.000], ["TopMetal1", 99.680, 75.000], ["TopMetal1", 99.680, 175.000], ["TopMetal1", 99.680, 275.000], ["TopMetal1", 99.680, 375.000], ["TopMetal1", 99.680, 475.000], ["TopMetal1", 99.680, 575.000], ["TopMetal1", 99.680, 675.000], ["TopMetal1", 99.680, 775.000], ["TopMetal1", 99.680, 875.000], ["TopMetal1", 99.680, 975.000], ["TopMetal1", 99.680, 1075.000], ["TopMetal1", 99.680, 1175.000], ["TopMetal1", 99.680, 1275.000], ["TopMetal1", 99.680, 1375.000], ["TopMetal1", 99.680, 1475.000], ["TopMetal1", 99.680, 1575.000], ["TopMetal1", 163.520, 75.000], ["TopMetal1", 163.520, 175.000], ["TopMetal1", 163.520, 275.000], ["TopMetal1", 163.520, 375.000], ["TopMetal1", 163.520, 475.000], ["TopMetal1", 163.520, 575.000], ["TopMetal1", 163.520, 675.000], ["TopMetal1", 163.520, 775.000], ["TopMetal1", 163.520, 875.000], ["TopMetal1", 163.520, 975.000], ["TopMetal1", 163.520, 1075.000], ["TopMetal1", 163.520, 1175.000], ["TopMetal1", 163.520, 1275.000], ["TopMetal1", 163.520, 1375.000], ["TopMetal1", 163.520, 1475.000], ["TopMetal1", 163.520, 1575.000], ["TopMetal1", 227.360, 75.000], ["TopMetal1", 227.360, 175.000], ["TopMetal1", 227.360, 275.000], ["TopMetal1", 227.360, 375.000], ["TopMetal1", 227.360, 475.000], ["TopMetal1", 227.360, 575.000], ["TopMetal1", 227.360, 675.000], ["TopMetal1", 227.360, 775.000], ["TopMetal1", 227.360, 875.000], ["TopMetal1", 227.360, 975.000], ["TopMetal1", 227.360, 1075.000], ["TopMetal1", 227.360, 1175.000], ["TopMetal1", 227.360, 1275.000], ["TopMetal1", 227.360, 1375.000], ["TopMetal1", 227.360, 1475.000], ["TopMetal1", 227.360, 1575.000], ["TopMetal1", 291.200, 75.000], ["TopMetal1", 291.200, 175.000], ["TopMetal1", 291.200, 275.000], ["TopMetal1", 291.200, 375.000], ["TopMetal1", 291.200, 475.000], ["TopMetal1", 291.200, 575.000], ["TopMetal1", 291.200, 675.000], ["TopMetal1", 291.200, 775.000], ["TopMetal1", 291.200, 875.000], ["TopMetal1", 291.200, 975.000], ["TopMetal1", 291.200, 1075.000], ["TopMetal1", 291.200, 1175.000], ["TopMetal1", 291.200, 1275.000], ["TopMetal1", 291.200, 1375.000], ["TopMetal1", 291.200, 1475.000], ["TopMetal1", 291.200, 1575.000], ["TopMetal1", 355.040, 75.000], ["TopMetal1", 355.040, 175.000], ["TopMetal1", 355.040, 275.000], ["TopMetal1", 355.040, 375.000], ["TopMetal1", 355.040, 475.000], ["TopMetal1", 355.040, 575.000], ["TopMetal1", 355.040, 675.000], ["TopMetal1", 355.040, 775.000], ["TopMetal1", 355.040, 875.000], ["TopMetal1", 355.040, 975.000], ["TopMetal1", 355.040, 1075.000], ["TopMetal1", 355.040, 1175.000], ["TopMetal1", 355.040, 1275.000], ["TopMetal1", 355.040, 1375.000], ["TopMetal1", 355.040, 1475.000], ["TopMetal1", 355.040, 1575.000], ["TopMetal1", 418.880, 75.000], ["TopMetal1", 418.880, 175.000], ["TopMetal1", 418.880, 275.000], ["TopMetal1", 418.880, 375.000], ["TopMetal1", 418.880, 475.000], ["TopMetal1", 418.880, 575.000], ["TopMetal1", 418.880, 675.000], ["TopMetal1", 418.880, 775.000], ["TopMetal1", 418.880, 875.000], ["TopMetal1", 418.880, 975.000], ["TopMetal1", 418.880, 1075.000], ["TopMetal1", 418.880, 1175.000], ["TopMetal1", 418.880, 1275.000], ["TopMetal1", 418.880, 1375.000], ["TopMetal1", 418.880, 1475.000], ["TopMetal1", 418.880, 1575.000], ["TopMetal1", 482.720, 75.000], ["TopMetal1", 482.720, 175.000], ["TopMetal1", 482.720, 275.000], ["TopMetal1", 482.720, 375.000], ["TopMetal1", 482.720, 475.000], ["TopMetal1", 482.720, 575.000], ["TopMetal1", 482.720, 675.000], ["TopMetal1", 482.720, 775.000], ["TopMetal1", 482.720, 875.000], ["TopMetal1", 482.720, 975.000], ["TopMetal1", 482.720, 1075.000], ["TopMetal1", 482.720, 1175.000], ["TopMetal1", 482.720, 1275.000], ["TopMetal1", 482.720, 1375.000], ["TopMetal1", 482.720, 1475.000], ["TopMetal1", 482.720, 1575.000], ["TopMetal1", 546.560, 75.000], ["TopMetal1", 546.560, 175.000], ["TopMetal1", 546.560, 275.000], ["TopMetal1", 546.560, 375.000], ["TopMetal1", 546.560, 475.000], ["TopMetal1", 546.560, 575.000], ["TopMetal1", 546.560, 675.000], ["TopMetal1", 546.560, 775.000], ["TopMetal1", 546.560, 875.000], ["TopMetal1", 546.560, 975.000], ["TopMetal1", 546.560, 1075.000], ["TopMetal1", 546.560, 1175.000], ["TopMetal1", 546.560, 1275.000], ["TopMetal1", 546.560, 1375.000], ["TopMetal1", 546.560, 1475.000], ["TopMetal1", 546.560, 1575.000], ["TopMetal1", 610.400, 75.000], ["TopMetal1", 610.400, 175.000], ["TopMetal1", 610.400, 275.000], ["TopMetal1", 610.400, 375.000], ["TopMetal1", 610.400, 475.000], ["TopMetal1", 610.400, 575.000], ["TopMetal1", 610.400, 675.000], ["TopMetal1", 610.400, 775.000], ["TopMetal1", 610.400, 875.000], ["TopMetal1", 610.400, 975.000], ["TopMetal1", 610.400, 1075.000], ["TopMetal1", 610.400, 1175.000], ["TopMetal1", 610.400, 1275.000], ["TopMetal1", 610.400, 1375.000], ["TopMetal1", 610.400, 1475.000], ["TopMetal1", 610.400, 1575.000], ["TopMetal1", 674.240, 75.000], ["TopMetal1", 674.240, 175.000], ["TopMetal1", 674.240, 275.000], ["TopMetal1", 674.240, 375.000], ["TopMetal1", 674.240, 475.000], ["TopMetal1", 674.240, 575.000], ["TopMetal1", 674.240, 675.000], ["TopMetal1", 674.240, 775.000], ["TopMetal1", 674.240, 875.000], ["TopMetal1", 674.240, 975.000], ["TopMetal1", 674.240, 1075.000], ["TopMetal1", 674.240, 1175.000], ["TopMetal1", 674.240, 1275.000], ["TopMetal1", 674.240, 1375.000], ["TopMetal1", 674.240, 1475.000], ["TopMetal1", 674.240, 1575.000], ["TopMetal1", 738.080, 75.000], ["TopMetal1", 738.080, 175.000], ["TopMetal1", 738.080, 275.000], ["TopMetal1", 738.080, 375.000], ["TopMetal1", 738.080, 475.000], ["TopMetal1", 738.080, 575.000], ["TopMetal1", 738.080, 675.000], ["TopMetal1", 738.080, 775.000], ["TopMetal1", 738.080, 875.000], ["TopMetal1", 738.080, 975.000], ["TopMetal1", 738.080, 1075.000], ["TopMetal1", 738.080, 1175.000], ["TopMetal1", 738.080, 1275.000], ["TopMetal1", 738.080, 1375.000], ["TopMetal1", 738.080, 1475.000], ["TopMetal1", 738.080, 1575.000], ["TopMetal1", 801.920, 75.000], ["TopMetal1", 801.920, 175.000], ["TopMetal1", 801.920, 275.000], ["TopMetal1", 801.920, 375.000], ["TopMetal1", 801.920, 475.000], ["TopMetal1", 801.920, 575.000], ["TopMetal1", 801.920, 675.000], ["TopMetal1", 801.920, 775.000], ["TopMetal1", 801.920, 875.000], ["TopMetal1", 801.920, 975.000], ["TopMetal1", 801.920, 1075.000], ["TopMetal1", 801.920, 1175.000], ["TopMetal1", 801.920, 1275.000], ["TopMetal1", 801.920, 1375.000], ["TopMetal1", 801.920, 1475.000], ["TopMetal1", 801.920, 1575.000], ["TopMetal1", 865.760, 75.000], ["TopMetal1", 865.760, 175.000], ["TopMetal1", 865.760, 275.000], ["TopMetal1", 865.760, 375.000], ["TopMetal1", 865.760, 475.000], ["TopMetal1", 865.760, 575.000], ["TopMetal1", 865.760, 675.000], ["TopMetal1", 865.760, 775.000], ["TopMetal1", 865.760, 875.000], ["TopMetal1", 865.760, 975.000], ["TopMetal1", 865.760, 1075.000], ["TopMetal1", 865.760, 1175.000], ["TopMetal1", 865.760, 1275.000], ["TopMetal1", 865.760, 1375.000], ["TopMetal1", 865.760, 1475.000], ["TopMetal1", 865.760, 1575.000], ["TopMetal1", 929.600, 75.000], ["TopMetal1", 929.600, 175.000], ["TopMetal1", 929.600, 275.000], ["TopMetal1", 929.600, 375.000], ["TopMetal1", 929.600, 475.000], ["TopMetal1", 929.600, 575.000], ["TopMetal1", 929.600, 675.000], ["TopMetal1", 929.600, 775.000], ["TopMetal1", 929.600, 875.000], ["TopMetal1", 929.600, 975.000], ["TopMetal1", 929.600, 1075.000], ["TopMetal1", 929.600, 1175.000], ["TopMetal1", 929.600, 1275.000], ["TopMetal1", 929.600, 1375.000], ["TopMetal1", 929.600, 1475.000], ["TopMetal1", 929.600, 1575.000], ["TopMetal1", 993.440, 75.000], ["TopMetal1", 993.440, 175.000], ["TopMetal1", 993.440, 275.000], ["TopMetal1", 993.440, 375.000], ["TopMetal1", 993.440, 475.000], ["TopMetal1", 993.440, 575.000], ["TopMetal1", 993.440, 675.000], ["TopMetal1", 993.440, 775.000], ["TopMetal1", 993.440, 875.000], ["TopMetal1", 993.440, 975.000], ["TopMetal1", 993.440, 1075.000], ["TopMetal1", 993.440, 1175.000], ["TopMetal1", 993.440, 1275.000], ["TopMetal1", 993.440, 1375.000], ["TopMetal1", 993.440, 1475.000], ["TopMetal1", 993.440, 1575.000], ["TopMetal1", 1057.280, 75.000], ["TopMetal1", 1057.280, 175.000], ["TopMetal1", 1057.280, 275.000], ["TopMetal1", 1057.280, 375.000], ["TopMetal1", 1057.280, 475.000], ["TopMetal1", 1057.280, 575.000], ["TopMetal1", 1057.280, 675.000], ["TopMetal1", 1057.280, 775.000], ["TopMetal1", 1057.280, 875.000], ["TopMetal1", 1057.280, 975.000], ["TopMetal1", 1057.280, 1075.000], ["TopMetal1", 1057.280, 1175.000], ["TopMetal1", 1057.280, 1275.000], ["TopMetal1", 1057.280, 1375.000], ["TopMetal1", 1057.280, 1475.000], ["TopMetal1", 1057.280, 1575.000], ["TopMetal1", 1121.120, 75.000], ["TopMetal1", 1121.120, 175.000], ["TopMetal1", 1121.120, 275.000], ["TopMetal1", 1121.120, 375.000], ["TopMetal1", 1121.120, 475.000], ["TopMetal1", 1121.120, 575.000], ["TopMetal1", 1121.120, 675.000], ["TopMetal1", 1121.120, 775.000], ["TopMetal1", 1121.120, 875.000], ["TopMetal1", 1121.120, 975.000], ["TopMetal1", 1121.120, 1075.000], ["TopMetal1", 1121.120, 1175.000], ["TopMetal1", 1121.120, 1275.000], ["TopMetal1", 1121.120, 1375.000], ["TopMetal1", 1121.120, 1475.000], ["TopMetal1", 1121.120, 1575.000], ["TopMetal1", 1171.280, 75.000], ["TopMetal1", 1171.280, 475.000], ["TopMetal1", 1171.280, 875.000], ["TopMetal1", 1171.280, 1175.000], ["TopMetal1", 1171.280, 1275.000], ["TopMetal1", 1184.960, 75.000], ["TopMetal1", 1184.960, 175.000], ["TopMetal1", 1184.960, 275.000], ["TopMetal1", 1184.960, 375.000], ["TopMetal1", 1184.960, 475.000], ["TopMetal1", 1184.960, 575.000], ["TopMetal1", 1184.960, 675.000], ["TopMetal1", 1184.960, 775.000], ["TopMetal1", 1184.960, 875.000], ["TopMetal1", 1184.960, 975.000], ["TopMetal1", 1184.960, 1075.000], ["TopMetal1", 1184.960, 1175.000], ["TopMetal1", 1184.960, 1275.000], ["TopMetal1", 1184.960, 1375.000], ["TopMetal1", 1184.960, 1475.000], ["TopMetal1", 1184.960, 1575.000], ["TopMetal1", 1248.800, 75.000], ["TopMetal1", 1248.800, 175.000], ["TopMetal1", 1248.800, 275.000], ["TopMetal1", 1248.800, 375.000], ["TopMetal1", 1248.800, 475.000], ["TopMetal1", 1248.800, 575.000], ["TopMetal1", 1248.800, 675.000], ["TopMetal1", 1248.800, 775.000], ["TopMetal1", 1248.800, 875.000], ["TopMetal1", 1248.800, 975.000], ["TopMetal1", 1248.800, 1075.000], ["TopMetal1", 1248.800, 1175.000], ["TopMetal1", 1248.800, 1275.000], ["TopMetal1", 1248.800, 1375.000], ["TopMetal1", 1248.800, 1475.000], ["TopMetal1", 1248.800, 1575.000], ["TopMetal1", 1312.640, 75.000], ["TopMetal1", 1312.640, 175.000], ["TopMetal1", 1312.640, 275.000], ["TopMetal1", 1312.640, 375.000], ["TopMetal1", 1312.640, 475.000], ["TopMetal1", 1312.640, 575.000], ["TopMetal1", 1312.640, 675.000], ["TopMetal1", 1312.640, 775.000], ["TopMetal1", 1312.640, 875.000], ["TopMetal1", 1312.640, 975.000], ["TopMetal1", 1312.640, 1075.000], ["TopMetal1", 1312.640, 1175.000], ["TopMetal1", 1312.640, 1275.000], ["TopMetal1", 1312.640, 1375.000], ["TopMetal1", 1312.640, 1475.000], ["TopMetal1", 1312.640, 1575.000], ["TopMetal1", 1376.480, 75.000], ["TopMetal1", 1376.480, 175.000], ["TopMetal1", 1376.480, 275.000], ["TopMetal1", 1376.480, 375.000], ["TopMetal1", 1376.480, 475.000], ["TopMetal1", 1376.480, 575.000], ["TopMetal1", 1376.480, 675.000], ["TopMetal1", 1376.480, 775.000], ["TopMetal1", 1376.480, 875.000], ["TopMetal1", 1376.480, 975.000], ["TopMetal1", 1376.480, 1075.000], ["TopMetal1", 1376.480, 1175.000], ["TopMetal1", 1376.480, 1275.000], ["TopMetal1", 1376.480, 1375.000], ["TopMetal1", 1376.480, 1475.000], ["TopMetal1", 1376.480, 1575.000], ["TopMetal1", 1440.320, 75.000], ["TopMetal1", 1440.320, 175.000], ["TopMetal1", 1440.320, 275.000], ["TopMetal1", 1440.320, 375.000], ["TopMetal1", 1440.320, 475.000], ["TopMetal1", 1440.320, 575.000], ["TopMetal1", 1440.320, 675.000], ["TopMetal1", 1440.320, 775.000], ["TopMetal1", 1440.320, 875.000], ["TopMetal1", 1440.320, 975.000], ["TopMetal1", 1440.320, 1075.000], ["TopMetal1", 1440.320, 1175.000], ["TopMetal1", 1440.320, 1275.000], ["TopMetal1", 1440.320, 1375.000], ["TopMetal1", 1440.320, 1475.000], ["TopMetal1", 1440.320, 1575.000], ["TopMetal1", 1504.160, 75.000], ["TopMetal1", 1504.160, 175.000], ["TopMetal1", 1504.160, 275.000], ["TopMetal1", 1504.160, 375.000], ["TopMetal1", 1504.160, 475.000], ["TopMetal1", 1504.160, 575.000], ["TopMetal1", 1504.160, 675.000], ["TopMetal1", 1504.160, 775.000], ["TopMetal1", 1504.160, 875.000], ["TopMetal1", 1504.160, 975.000], ["TopMetal1", 1504.160, 1075.000], ["TopMetal1", 1504.160, 1175.000], ["TopMetal1", 1504.160, 1275.000], ["TopMetal1", 1504.160, 1375.000], ["TopMetal1", 1504.160, 1475.000], ["TopMetal1", 1504.160, 1575.000], ["TopMetal1", 1568.000, 75.000], ["TopMetal1", 1568.000, 175.000], ["TopMetal1", 1568.000, 275.000], ["TopMetal1", 1568.000, 375.000], ["TopMetal1", 1568.000, 475.000], ["TopMetal1", 1568.000, 575.000], ["TopMetal1", 1568.000, 675.000], ["TopMetal1", 1568.000, 775.000], ["TopMetal1", 1568.000, 875.000], ["TopMetal1", 1568.000, 975.000], ["TopMetal1", 1568.000, 1075.000], ["TopMetal1", 1568.000, 1175.000], ["TopMetal1", 1568.000, 1275.000], ["TopMetal1", 1568.000, 1375.000], ["TopMetal1", 1568.000, 1475.000], ["TopMetal1", 1568.000, 1575.000], ["TopMetal1", 1631.840, 75.000], ["TopMetal1", 1631.840, 175.000], ["TopMetal1", 1631.840, 275.000], ["TopMetal1", 1631.840, 375.000], ["TopMetal1", 1631.840, 475.000], ["TopMetal1", 1631.840, 575.000], ["TopMetal1", 1631.840, 675.000], ["TopMetal1", 1631.840, 775.000], ["TopMetal1", 1631.840, 875.000], ["TopMetal1", 1631.840, 975.000], ["TopMetal1", 1631.840, 1075.000], ["TopMetal1", 1631.840, 1175.000], ["TopMetal1", 1631.840, 1275.000], ["TopMetal1", 1631.840, 1375.000], ["TopMetal1", 1631.840, 1475.000], ["TopMetal1", 1631.840, 1575.000], ["TopMetal1", 1695.680, 75.000], ["TopMetal1", 1695.680, 175.000], ["TopMetal1", 1695.680, 275.000], ["TopMetal1", 1695.680, 375.000], ["TopMetal1", 1695.680, 475.000], ["TopMetal1", 1695.680, 575.000], ["TopMetal1", 1695.680, 675.000], ["TopMetal1", 1695.680, 775.000], ["TopMetal1", 1695.680, 875.000], ["TopMetal1", 1695.680, 975.000], ["TopMetal1", 1695.680, 1075.000], ["TopMetal1", 1695.680, 1175.000], ["TopMetal1", 1695.680, 1275.000], ["TopMetal1", 1695.680, 1375.000], ["TopMetal1", 1695.680, 1475.000], ["TopMetal1", 1695.680, 1575.000], ["TopMetal1", 1759.520, 75.000], ["TopMetal1", 1759.520, 175.000], ["TopMetal1", 1759.520, 275.000], ["TopMetal1", 1759.520, 375.000], ["TopMetal1", 1759.520, 475.000], ["TopMetal1", 1759.520, 575.000], ["TopMetal1", 1759.520, 675.000], ["TopMetal1", 1759.520, 775.000], ["TopMetal1", 1759.520, 875.000], ["TopMetal1", 1759.520, 975.000], ["TopMetal1", 1759.520, 1075.000], ["TopMetal1", 1759.520, 1175.000], ["TopMetal1", 1759.520, 1275.000], ["TopMetal1", 1759.520, 1375.000], ["TopMetal1", 1759.520, 1475.000], ["TopMetal1", 1759.520, 1575.000], ["TopMetal1", 1823.360, 75.000], ["TopMetal1", 1823.360, 175.000], ["TopMetal1", 1823.360, 275.000], ["TopMetal1", 1823.360, 375.000], ["TopMetal1", 1823.360, 475.000], ["TopMetal1", 1823.360, 575.000], ["TopMetal1", 1823.360, 675.000], ["TopMetal1", 1823.360, 775.000], ["TopMetal1", 1823.360, 875.000], ["TopMetal1", 1823.360, 975.000], ["TopMetal1", 1823.360, 1075.000], ["TopMetal1", 1823.360, 1175.000], ["TopMetal1", 1823.360, 1275.000], ["TopMetal1", 1823.360, 1375.000], ["TopMetal1", 1823.360, 1475.000], ["TopMetal1", 1823.360, 1575.000], ["TopMetal1", 1887.200, 75.000], ["TopMetal1", 1887.200, 175.000], ["TopMetal1", 1887.200, 275.000], ["TopMetal1", 1887.200, 375.000], ["TopMetal1", 1887.200, 475.000], ["TopMetal1", 1887.200, 575.000], ["TopMetal1", 1887.200, 675.000], ["TopMetal1", 1887.200, 775.000], ["TopMetal1", 1887.200, 875.000], ["TopMetal1", 1887.200, 975.000], ["TopMetal1", 1887.200, 1075.000], ["TopMetal1", 1887.200, 1175.000], ["TopMetal1", 1887.200, 1275.000], ["TopMetal1", 1887.200, 1375.000], ["TopMetal1", 1887.200, 1475.000], ["TopMetal1", 1887.200, 1575.000], ["TopMetal1", 1951.040, 75.000], ["TopMetal1", 1951.040, 175.000], ["TopMetal1", 1951.040, 275.000], ["TopMetal1", 1951.040, 375.000], ["TopMetal1", 1951.040, 475.000], ["TopMetal1", 1951.040, 575.000], ["TopMetal1", 1951.040, 675.000], ["TopMetal1", 1951.040, 775.000], ["TopMetal1", 1951.040, 875.000], ["TopMetal1", 1951.040, 975.000], ["TopMetal1", 1951.040, 1075.000], ["TopMetal1", 1951.040, 1175.000], ["TopMetal1", 1951.040, 1275.000], ["TopMetal1", 1951.040, 1375.000], ["TopMetal1", 1951.040, 1475.000], ["TopMetal1", 1951.040, 1575.000], ["TopMetal1", 2014.880, 75.000], ["TopMetal1", 2014.880, 175.000], ["TopMetal1", 2014.880, 275.000], ["TopMetal1", 2014.880, 375.000], ["TopMetal1", 2014.880, 475.000], ["TopMetal1", 2014.880, 575.000], ["TopMetal1", 2014.880, 675.000], ["TopMetal1", 2014.880, 775.000], ["TopMetal1", 2014.880, 875.000], ["TopMetal1", 2014.880, 975.000], ["TopMetal1", 2014.880, 1075.000], ["TopMetal1", 2014.880, 1175.000], ["TopMetal1", 2014.880, 1275.000], ["TopMetal1", 2014.880, 1375.000], ["TopMetal1", 2014.880, 1475.000], ["TopMetal1", 2014.880, 1575.000], ["TopMetal1", 2078.720, 75.000], ["TopMetal1", 2078.720, 175.000], ["TopMetal1", 2078.720, 275.000], ["TopMetal1", 2078.720, 375.000], ["TopMetal1", 2078.720, 475.000], ["TopMetal1", 2078.720, 575.000], ["TopMetal1", 2078.720, 675.000], ["TopMetal1", 2078.720, 775.000], ["TopMetal1", 2078.720, 875.000], ["TopMetal1", 2078.720, 975.000], ["TopMetal1", 2078.720, 1075.000], ["TopMetal1", 2078.720, 1175.000], ["TopMetal1", 2078.720, 1275.000], ["TopMetal1", 2078.720, 1375.000], ["TopMetal1", 2078.720, 1475.000], ["TopMetal1", 2078.720, 1575.000]]
