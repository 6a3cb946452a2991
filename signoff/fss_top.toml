include = "signoff/fss_top.limits.toml"
design = "design.json"

[files]
synth = "build/fss_top/synth/synth.v"
odb = "build/fss_top/final/final.odb"
gds = "build/fss_top/final/final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/fss_top.func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/fss_top.func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fss_top.scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fss_head"
lef = "build/fss_head/abstract/fss_head.lef"
gds = "build/fss_head/final/final.gds"
lib = { slow = "build/fss_head/abstract/fss_head_slow.lib", typical = "build/fss_head/abstract/fss_head_typ.lib", fast = "build/fss_head/abstract/fss_head_fast.lib" }

# scan flops replace the registers after synthesis and take their test enable from scan_en;
# the chains are stitched after placement and rewire the scan outputs
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout flow, after synthesis"
