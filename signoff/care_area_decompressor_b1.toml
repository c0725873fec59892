# Care-area decompressor, stepping B1: revision B with the register handshake taking each domain's reset synchronously, by a functional ECO
include = "signoff/care_area_decompressor_b1.limits.toml"
name = "care_area_decompressor_b1"
design = "design_b1.json"

[vars]
layout = "build/revision_b1/final/care_area_decompressor"
revision_b = "build/revision_b/final/care_area_decompressor"

[files]
synth = "build/revision_b1/synth/care_area_decompressor.v"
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

# The routed layout of revision B, as the flow builds it. Revision B has no
# spare cells, so the ECO adds and places the few cells of the fix. The four
# flops that the fix adds (the third stage and the flush delay in the core, the
# third stage and the core-in-reset delay in the slave) join clk_core and
# clk_fabric as sinks of their own, so they are the exceptions. The list is
# filled with the names of the cells that the ECO uses, as the frozen check
# prints them, once the ECO has placed them.
[frozen]
start = "$revision_b.def"
except = []
