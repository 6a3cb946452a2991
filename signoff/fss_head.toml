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

# ring ports against the core clock, from the 6.10 ns that the clock window leaves of the cycle
# (design review, R13): an output keeps 1.2 ns inside the head, an input 1.5 ns, since the hold
# delay that a minimum of 0 ns needs at fast costs about 0.7 ns at slow
[[timing.port]]
name = ["pay_*", "dsc_*", "commit_*", "passed_*", "idle", "link_restart"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.7]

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

# timing cases with the core on lclk, checked to the design's own lclk cycle: reclaim_timing, in which
# the writer resumes once head 0 passes into the ring's second lap with two tiles fetched, and
# resend_timing, in which a copy at seq 129 is acknowledged on the pins and the next packet follows
[[extra_bench]]
top = "fss_tb"
files = ["rtl/top/tin_fifo.sv", "rtl/top/cfg_parse.sv", "rtl/top/tile_writer.sv", "rtl/top/hash_ctl.sv",
         "rtl/top/tile_buf.sv", "rtl/top/ycocg.sv", "rtl/top/pal_coder.sv", "rtl/top/dct.sv", "rtl/top/quant.sv",
         "rtl/top/rl_coder.sv", "rtl/top/tile_coder.sv", "rtl/top/ring_writer.sv", "rtl/top/ring_queue.sv",
         "rtl/top/ring_bank_arb.sv", "rtl/top/ring_reclaim.sv", "rtl/top/ring_arb.sv", "rtl/top/mode_seq.sv",
         "rtl/top/fss_top.sv", "tb/fss_tb.sv"]
plusargs = ["+test=reclaim_timing", "+test=resend_timing"]

[[coverage.exclude]]
module = "link_tx"
text = ["if (acc_mask == 3'd0 || wb_free) begin"]
reason = "the flush meets a full write buffer only if replay reads hold the port for three cycles in a row after the last full word was loaded, and reads take it for at most two in a row (the pair at a packet start)"

[[coverage.exclude]]
module = "link_tx"
text = ["end else if (cur_done) begin"]
reason = "a word takes four link cycles on the pins and its successor's read returns in three, so the next word is always waiting when the current one is done and cur_done always comes with load_cur"

# resets into their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_pin.meta", "u_rst_core_pin.released", "u_rst_on.meta", "u_rst_on.released", "u_on_sync.meta", "fifo_on", "u_lrst_sync.meta_n", "u_lrst_sync.last_n"]
reason = "rst_n is released into the core clock through u_rst_core_pin and into the link clock through u_rst_on. Together with lrst_n it clears u_on_sync and sets u_lrst_sync's output stages only while both pins are low, so that neither pin alone reaches the link FIFO between edges"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
reason = "lrst_n is released through u_rst_link and u_rst_link_fifo, clears the first stage of u_lrst_sync, whose two further stages take it into the core clock for the link FIFO's core side, and with rst_n clears u_on_sync and u_lrst_sync only while both pins are low"

[[crossing]]
scheme = "reset"
from = ["head_on"]
reason = "head_on, registered on lclk, clears the core through u_rst_core"

[[crossing]]
scheme = "reset"
from = ["fifo_on", "u_lrst_sync.last_n"]
to = ["u_rst_core_fifo.meta", "u_rst_core_fifo.released", "u_rst_link_fifo.meta", "u_rst_link_fifo.released"]
reason = "the link FIFO's reset, taken at an lclk edge for rst_n alone or the head switched off and at a core clock edge for lrst_n alone, clears both sides at once and is released in each clock through u_rst_core_fifo and u_rst_link_fifo"

# core mux
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_mux.u_*.meta", "u_core_mux.req_hi_sync", "u_core_mux.req_lo_sync", "u_core_mux.lo_on_at_hi", "u_core_mux.hi_on_at_lo"]
reason = "the core mux runs on the raw clocks ahead of every reset synchroniser, so rst_n clears its four two-flop chains directly"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_mux.hi_on", "u_core_mux.lo_on"]
reason = "rst_n clears the leg enables directly, as it does the mux's chains. Each enable's input is its leg's request chain output masked by the other leg's enable, and the request chain holds 0 until a clock edge after the release, so neither enable changes at the release."

[[crossing]]
scheme = "synchroniser"
from = ["hsel"]
to = ["u_core_mux.u_req_hi.meta"]
gated_by = ["hsel[1]"]
reason = "the clk_hi leg's request is hsel[0] masked by hsel[1]. The sequencer registers hsel on lclk and moves it only among 0, 1 and 2, so in every change both inputs of the mask move the same way and the request cannot glitch."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_mux.hi_on", "u_core_mux.lo_on"]
to = ["u_core_mux.u_hi_on.meta", "u_core_mux.u_lo_on.meta"]
reason = "each leg's enable is synchronised into the other leg's clock"

# quiesce and link state
[[crossing]]
scheme = "synchroniser"
from = ["quiesce"]
to = ["u_quiesce.meta"]
reason = "the sequencer's quiesce, asynchronous at the head"

[[crossing]]
scheme = "synchroniser"
from = ["link_alive"]
to = ["u_link_up.meta"]
reason = "a single lclk register behind the link reset, taken into the core clock as link_up"

# link fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.g_sync[*].u_rd_gray.d", "u_link_fifo.g_sync[*].u_wr_gray.d"]
reason = "Gray-coded read and write pointers, one bit to each chain"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.store"]
reason = "FIFO words, which link_tx takes only under fifo_valid, and fifo_valid compares the read pointer with the write pointer synchronised through u_wr_gray"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "lockup latch (sg13g2_dllrq_1) inserted where a scan chain passes from one clock root to the other"
