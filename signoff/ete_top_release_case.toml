# release 1.1's top, RTL and routed layout, run with release 1.2's bench and cases, on which
# the LINK_TIMEOUT case must fail (make eco-release-case)
include = "signoff/ete_top.limits.toml"
design = "build/ete_top_eco1/release_case/ete_top.json"

[files]
synth = "build/ete_top/synth.v"
def = "build/ete_top/final.def"
gds = "build/ete_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ete_top_func.sdc"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
