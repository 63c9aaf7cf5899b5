include = "signoff/ete_top.limits.toml"
design = "designs/ete_top.json"

[files]
synth = "build/ete_top/synth.v"
def = "build/ete_top/final.def"
gds = "build/ete_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ete_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_top_shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ete_part"
lef = "build/ete_part/ete_part.lef"
gds = "build/ete_part/ete_part.gds"
lib = { slow = "build/ete_part/ete_part_slow_1p08V_125C.lib", typical = "build/ete_part/ete_part_typ_1p20V_25C.lib", fast = "build/ete_part/ete_part_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties the top's scan_out bits low and passes the partitions' chains through"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "up_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own domain's ete_reset_sync"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "test controls that the tester holds constant in each mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_uplink_fifo.write_gray", "u_uplink_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes at each step"

[[crossing]]
scheme = "synchroniser"
from = ["u_uplink_fifo.write_state", "u_uplink_fifo.read_state"]
reason = "each side's reset handshake state, which steps through run, stop, clear and restart with one flag changing at a time"

[decks]
extra_rules = false
