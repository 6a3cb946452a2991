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

# head switching with clk_hi at 30 ns, so that a switched-on head takes longer to start than the
# sequencer's 16 lclk cycles and quiesce is held until the top's idle shows it
[[extra_bench]]
top = "fss_tb"
files = ["tb/fss_tb_pkg.sv", "tb/fss_link_partner.sv", "tb/fss_tb.sv"]
plusargs = ["+test=head_switch +clk_hi_ns=30"]

[[coverage.exclude]]
module = "link_tx"
text = ["if (acc_mask == 3'd0 || wb_free) begin"]
reason = "the flush meets a full write buffer only if replay reads hold the port for three cycles in a row after the last full word was loaded, and reads take it for at most two in a row (the pair at a packet start)"

[[coverage.exclude]]
module = "link_tx"
text = ["end else if (cur_done) begin"]
reason = "a word takes four link cycles on the pins and its successor's read returns in three, so the next word is always waiting when the current one is done and cur_done always comes with load_cur"

[[coverage.exclude]]
module = "hash_ctl"
text = ["default: begin"]
reason = "look_state and rect_state are reset asynchronously and only ever assigned their enumerated codes, so the case defaults for the unused codes are never reached"

[[coverage.exclude]]
module = "mode_seq"
text = ["default: begin"]
reason = "state is reset asynchronously and only ever assigned its five enumerated codes, so the case default for the unused codes is never reached"
