include = "signoff/ete_part.limits.toml"
design = "designs/ete_part.json"

[files]
synth = "build/ete_part/synth.v"
def = "build/ete_part/final.def"
gds = "build/ete_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ete_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_part_shift.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "test controls that the tester holds constant in each mode"

[decks]
extra_rules = false
