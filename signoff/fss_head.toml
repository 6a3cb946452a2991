include = "signoff/fss_head.limits.toml"
design = "designs/fss_head.json"

[files]
synth = "build/fss_head/synth/synth.v"
odb = "build/fss_head/final/final.odb"
gds = "build/fss_head/final/final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/fss_head.func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/fss_head.func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fss_head.scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
