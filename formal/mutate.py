#!/usr/bin/env python3
"""Make a mutated copy of one RTL unit for a miter.

    mutate.py NAME OUT.sv [--root DIR]

reads the unit from rtl/, or from DIR/rtl for a patched release (the copy in
build/eco_1_2/src), applies the edit named NAME, renames the module with the
suffix _mut and writes OUT.sv. Each edit must match exactly once. Nothing
under rtl/ is changed.
"""
import argparse
import re
import sys
from pathlib import Path

# name: ([(file, module, [(text, replacement), ...]), ...], what the edit does)
# Every module of the list is renamed with _mut, so a copy of a unit that holds
# the mutated one instantiates the mutated copy.
BANK_TABLE_94 = ("rtl/sch_bank_table.sv", "sch_bank_table", [
    ("        row_count_q[bank] <= 8'd255;\n",
     "        row_count_q[bank] <= (bank == 14) ? row_count_next : 8'd255;\n"),
])
PCHAN_94 = ("rtl/sch_pchan.sv", "sch_pchan", [
    ("  sch_bank_table u_banks (\n", "  sch_bank_table_mut u_banks (\n"),
])

EDITS = {
    "19": ([("rtl/sch_queue.sv", "sch_queue", [
        ("        hit_count_q[bank] <= 4'd0;\n",
         "        hit_count_q[(bank == 14) ? 6 : bank] <= 4'd0;\n"),
    ])], "the reset write of bank 14's row-hit counter goes to bank 6 (mutant 19)"),
    "19_noclear": ([("rtl/sch_queue.sv", "sch_queue", [
        ("        hit_count_q[bank] <= 4'd0;\n",
         "        hit_count_q[(bank == 14) ? 6 : bank] <= 4'd0;\n"),
        ("      if (close_bank_here || !miss_waiting_q[bank]) begin\n",
         "      if (close_bank_here || (!miss_waiting_q[bank] && bank != 14)) begin\n"),
    ])], "mutant 19, and bank 14's counter is no longer cleared while no miss waits "
         "(a visible mutant, the bad input of the queue miter)"),
    "94": ([BANK_TABLE_94, PCHAN_94],
           "bank 14's row-command timer loses its reset to 255 and takes its next count "
           "(mutant 94), in a copy of sch_pchan"),
    "27": ([("rtl/sch_picker.sv", "sch_picker", [
        ("  assign drain = win_drain\n              && !refresh_running\n",
         "  assign drain = win_drain\n"),
    ])], "the window drain ignores a running refresh (mutant 27)"),

    # Draws of seeds 2, 3 and 4, named sSEED_NUMBER
    "s2_7": ([("rtl/sch_pchan.sv", "sch_pchan", [
        ("                    || col_granted\n", ""),
    ])], "the clock gate no longer opens for a column grant (seed 2, mutant 7)"),
    "s2_7_visible": ([("rtl/sch_pchan.sv", "sch_pchan", [
        ("                    || any_valid\n", ""),
        ("                    || col_granted\n", ""),
    ])], "the clock gate opens neither for a column grant nor for a valid entry "
         "(a visible mutant, the bad input of the seed 2 mutant 7 miter)"),
    "s3_105": ([("rtl/sch_pchan.sv", "sch_pchan", [
        ("  assign gate_enable = rst\n", "  assign gate_enable = 1'b1\n"),
    ])], "the clock gate of the queue and bank table is held open (seed 3, mutant 105)"),
    "s3_11": ([("rtl/sch_reset_sync.sv", "sch_reset_sync", [
        ("  assign rst = stage_q[2] | (scan_mode & ~rst_n_in);\n",
         "  assign rst = stage_q[2] | (scan_mode & 1'b0);\n"),
    ])], "the test-mode reset term of the synchronizer is stuck at 0 (seed 3, mutant 11)"),
    "s3_13": ([("rtl/sch_sram_32x46.sv", "sch_sram_32x46", [
        ("    .wclk     (clk),\n", "    .wclk     (~clk),\n"),
    ])], "the payload register file is written on the falling clock edge (seed 3, mutant 13)"),
    "s4_15": ([("rtl/sch_sram_128x64.sv", "sch_sram_128x64", [
        ("    .wclk     (clk),\n", "    .wclk     (~clk),\n"),
    ])], "the descriptor register file is written on the falling clock edge (seed 4, mutant 15)"),

    # After-reset timers of one bank, for the miter of the release 1.2 pseudo-channel
    "s2_24": ([("rtl/sch_bank_table.sv", "sch_bank_table", [
        ("        row_count_q[bank] <= 8'd255;\n",
         "        row_count_q[(bank == 15) ? 7 : bank] <= 8'd255;\n"),
    ]), PCHAN_94], "bank 15's reset write of its row timer goes to bank 7 (seed 2, mutant 24), "
                   "in a copy of sch_pchan"),
    "s2_107": ([("rtl/sch_bank_table.sv", "sch_bank_table", [
        ("        row_count_q[bank] <= 8'd255;\n",
         "        row_count_q[bank] <= (bank == 2) ? row_count_next : 8'd255;\n"),
    ]), PCHAN_94], "bank 2's row timer takes its next count in reset (seed 2, mutant 107), "
                   "in a copy of sch_pchan"),
    "s3_25": ([("rtl/sch_bank_table.sv", "sch_bank_table", [
        ("        pre_count_q[bank] <= 8'd255;\n",
         "        pre_count_q[bank] <= (bank == 6) ? 8'hdf : 8'd255;\n"),
    ]), PCHAN_94], "bank 6's precharge timer resets to 223 (seed 3, mutant 25), in a copy of sch_pchan"),

    # Register port, for the miter of the release 1.2 draw's seed 4 mutant 13
    "s4_13": ([("rtl/sch_csr_port.sv", "sch_csr_port", [
        ("        IDLE: begin\n          if (csr_req && !acknowledge_sync) begin\n",
         "        IDLE: begin\n          if (acknowledge_sync && !core_rst) begin\n"
         "            rdata_q <= write_q ? 32'd0 : acknowledge_data;\n          end\n"
         "          if (csr_req && !acknowledge_sync) begin\n"),
    ])], "the read data register of the register port also loads in IDLE "
         "(seed 4, mutant 13 of the draw on release 1.2)"),
}

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(EDITS))
    parser.add_argument("out", type=Path)
    parser.add_argument("--root", type=Path, default=Path("."))
    args = parser.parse_args()
    name, out, root = args.name, args.out, args.root
    units, what = EDITS[name]
    parts = [f"// Made by formal/mutate.py {name} from {(root / 'rtl').as_posix()}/, do not edit: {what}\n"]
    for source, module, edits in units:
        text = (root / source).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"mutate.py {name}: {old!r} matches {text.count(old)} times in {source}")
            text = text.replace(old, new)
        header = re.compile(rf"^module {module}\b", re.M)
        if len(header.findall(text)) != 1:
            sys.exit(f"mutate.py {name}: no single 'module {module}' in {source}")
        parts.append(f"// {source}, module renamed {module}_mut\n" + header.sub(f"module {module}_mut", text))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    print(f"mutate.py {name}: {out}: {what}")


if __name__ == "__main__":
    main()
