import json
import pathlib
import shutil
import sys

# Icarus 13 lacks packed and unpacked array parameters, named struct patterns,
# a variable index ahead of a further select in a packed array, whole unpacked
# array assignment, and an enum from a conditional without a cast. Each edit
# keeps the meaning of the RTL and its four-state behaviour, and must match
# exactly once, so that a change in the RTL stops the copy instead of slipping
# past it.
EDITS = {
    "rtl/top/tile_writer.sv": [
        ("    logic [31:0][79:0] masks;\n",
         "    logic [2559:0] masks;\n"),
        ("        masks[bit_index][index] = state[bit_index];\n",
         "        masks[80*bit_index + index] = state[bit_index];\n"),
        ("  localparam logic [31:0][79:0] CRC_MASKS = crc_masks();\n",
         "  localparam logic [2559:0] CRC_MASKS = crc_masks();\n"),
        ("^CRC_MASKS[bit_index][31:0] : ^(crc & CRC_MASKS[bit_index][31:0]))",
         "^CRC_MASKS[80*bit_index +: 32] : ^(crc & CRC_MASKS[80*bit_index +: 32]))"),
        ("^ ^(beat_data & CRC_MASKS[bit_index][79:32]);",
         "^ ^(beat_data & CRC_MASKS[80*bit_index + 32 +: 48]);"),
    ],
    "rtl/top/rl_coder.sv": [
        ("  localparam logic [5:0] ZIGZAG [64] =", "  logic [5:0] ZIGZAG [64] ="),
        ("  localparam logic [4:0] FREE_AT [8] =", "  logic [4:0] FREE_AT [8] ="),
        ("  localparam logic [2:0] NEEDS [16] =", "  logic [2:0] NEEDS [16] ="),
    ],
    "rtl/top/dct.sv": [
        ("'{col: 1'b1, index: col_index, bank: col_block[0],\n"
         "                    step: bank_step[col_block[0]], last: bank_last[col_block[0]]};",
         "'{1'b1, col_index, col_block[0],\n"
         "                    bank_step[col_block[0]], bank_last[col_block[0]]};"),
        ("'{col: 1'b0, index: row_index, bank: row_block[0],\n"
         "                    step: row_step, last: row_last};",
         "'{1'b0, row_index, row_block[0],\n"
         "                    row_step, row_last};"),
        ("      v_sample <= x;\n",
         "      for (int k = 0; k < 8; k++) v_sample[k] <= x[k];\n"),
    ],
    "rtl/top/tile_coder.sv": [
        ("'{valid: dct_issue, part: rd_part, channel: rd_channel, step: cur_step,\n"
         "                  last: rd_block == 4'd15 && rd_channel == 2'd2};",
         "'{dct_issue, rd_part, rd_channel, cur_step,\n"
         "                  rd_block == 4'd15 && rd_channel == 2'd2};"),
        ("'{valid: tag_q2.valid, part: tag_q2.part, step: tag_q2.step, last: tag_q2.last};",
         "'{tag_q2.valid, tag_q2.part, tag_q2.step, tag_q2.last};"),
    ],
    "rtl/top/hash_ctl.sv": [
        ("  logic [SLOTS-1:0][10:0] slot_index;\n", "  logic [10:0]            slot_index [SLOTS];\n"),
        ("look_state <= match ? LOOK_IDLE : LOOK_JOB;",
         "look_state <= look_state_t'(match ? LOOK_IDLE : LOOK_JOB);"),
    ],
    "rtl/top/ring_arb.sv": [
        ("  logic [HEADS-1:0][9:0]  pay_bid_addr;\n", "  logic [9:0]             pay_bid_addr [HEADS];\n"),
        ("  logic [BANKS-1:0][4:0]  bank_req;\n", "  logic [4:0]             bank_req [BANKS];\n"),
        ("  logic [BANKS-1:0][4:0]  bank_grant;\n", "  logic [4:0]             bank_grant [BANKS];\n"),
    ],
}


# planted fault: the tile input FIFO's read pointer loses its reset and is only
# written on a load, which its unknown value keeps unknown, so tin_ready stays unknown
FAULT = ("rtl/top/tin_fifo.sv", "      rgray      <= '0;\n", "")


def copy(source, target, files, fault):
    edits = {name: list(pairs) for name, pairs in EDITS.items()}
    if fault:
        edits.setdefault(FAULT[0], []).append(FAULT[1:])
    for name in files:
        text = (source / name).read_text()
        for old, new in edits.pop(name, []):
            count = text.count(old)
            if count != 1:
                sys.exit(f"{name}: expected one match, found {count}: {old.strip()[:60]}")
            text = text.replace(old, new)
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).write_text(text)
    if edits:
        sys.exit(f"not in the file list: {', '.join(edits)}")


if __name__ == "__main__":
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    fault = sys.argv[3:] == ["--fault"]
    files = []
    for design in ("design.json", "designs/fss_head.json"):
        for name in json.loads((source / design).read_text())["files"]:
            if name not in files:
                files.append(name)
    if target.exists():
        shutil.rmtree(target)
    copy(source, target, files, fault)
