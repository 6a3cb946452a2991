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

# ring ports against the core clock: 6.93 ns of the clk_hi cycle less the head's 1.5 ns
[[timing.port]]
name = ["pay_*", "dsc_*", "commit_*", "passed_*", "idle", "link_restart"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# link ports: the block's 6.4 ns less 0.3 ns for the port channel buffers
[[timing.port]]
name = ["lnk_*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# the clock select enters the core mux's clk_hi synchroniser under the 7.0 ns crossing bound,
# which also counts the link clock's latency of about 3.4 ns
[[timing.port]]
name = ["hsel*"]
input_ns = [0.0, 2.4]

# every other port, shift included, and drive and load for all
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20
input_pct = [0, 40]
output_pct = [0, 40]

# scan flops replace the registers after synthesis and take their test enable from scan_en;
# the chains are stitched after placement and rewire the scan outputs
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout flow, after synthesis"

# the top's memories, for the top's bench in which the head is tested
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[coverage.exclude]]
module = "link_tx"
text = ["if (acc_mask == 3'd0 || wb_free) begin"]
reason = "the flush meets a full write buffer only if replay reads hold the port for three cycles in a row after the last full word was loaded, and reads take it for at most two in a row (the pair at a packet start)"

[[coverage.exclude]]
module = "link_tx"
text = ["end else if (cur_done) begin"]
reason = "a word takes four link cycles on the pins and its successor's read returns in three, so the next word is always waiting when the current one is done and cur_done always comes with load_cur"
