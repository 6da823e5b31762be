#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"not run: cannot read {path}: {error.strerror}")


def yosys(script, folder, name):
    path = os.path.join(folder, f"{name}.ys")
    open(path, "w").write(script)
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", path], stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    text = read(log)
    return result.returncode, text


# COLUMN BOUND IN THE REVERSE PASS
# col_high never sets bit 6 for any block width that the header decode gives,
# so forcing that bit to 0 changes nothing.
def column_bound(rtl, folder, widest):
    text = read(os.path.join(rtl, "lmc_rev_pass.v"))
    match = re.search(r"function \[6:0\] col_high;.*?endfunction", text, re.S)
    if not match:
        fail("parse lmc_rev_pass.v: no function col_high")
    widths = [int(value) for value in re.findall(r"next_log_width = 3'd(\d)", text)]
    if not widths:
        fail("parse lmc_rev_pass.v: no next_log_width in the header decode")
    if widest is None:
        widest = max(widths)
    if max(widths) > widest:
        fail(f"column bound: the header decode gives log width {max(widths)}, above the proved {widest}")
    source = f"""module column_bound(input [6:0] diagonal, input [2:0] log_width, output holds);
  {match.group(0)}
  wire [6:0] high = col_high(diagonal, 7'd1 << log_width);
  assign holds = (log_width > 3'd{widest}) || !high[6];
endmodule
"""
    open(os.path.join(folder, "column_bound.v"), "w").write(source)
    status, log = yosys("read_verilog column_bound.v\nprep -top column_bound\n"
                        "sat -verify -prove holds 1 column_bound\n", folder, "column_bound")
    if status != 0 or "SUCCESS!" not in log:
        fail(f"column bound: bit 6 of col_high can be set for log width up to {widest} (see {folder}/column_bound.log)")
    print(f"PASS column bound: bit 6 of col_high is 0 for every log width up to {widest}; "
          f"the header decode gives {min(widths)} to {max(widths)}")


# RESET VALUE OF THE COLLAR'S BUS STAGE
# The bus stage reloads from the bus one cycle after reset, and while reset
# holds its compare bit meets a cleared enable bit. The wrapper with bit 12's
# reset value inverted is compared with the original from reset, with the
# macro cut at its pins so that both copies see the same read data.
def collar_reset(rtl, folder, reset_value, depth):
    text = read(os.path.join(rtl, "lmc_sram_256x64.v"))
    if "bist_q <= 15'd0;" not in text:
        fail("parse lmc_sram_256x64.v: no reset of bist_q to 15'd0")
    cut = text.replace("  output reg         bist_fail\n",
                       "  output reg         bist_fail,\n  input      [63:0]  macro_rd,\n  output     [74:0]  macro_pins\n")
    cut, macros = re.subn(r"  fakeram_256x64 u_macro \(.*?\);\n",
                          "  assign rdata = macro_rd;\n  assign macro_pins = {macro_addr, macro_we, macro_wd, macro_ce};\n",
                          cut, flags=re.S)
    cut, buffers = re.subn(r"  BUFx4_ASAP7_75t_L u_macro_clock_buffer \(.*?\);\n", "", cut, flags=re.S)
    if macros != 1 or buffers != 1 or "output     [74:0]  macro_pins" not in cut:
        fail("parse lmc_sram_256x64.v: the macro or its clock buffer was not found once")
    gold = cut.replace("module lmc_sram_256x64", "module gold_wrapper")
    gate = gold.replace("module gold_wrapper", "module gate_wrapper").replace("bist_q <= 15'd0;", f"bist_q <= {reset_value};")
    gate_model = ("module lmc_clock_gate(input clk, input enable, input rst, input test_enable, output gated_clk);\n"
                  "  assign gated_clk = clk;\nendmodule\n")
    open(os.path.join(folder, "wrappers.v"), "w").write(gate_model + gold + gate)
    status, log = yosys(f"""read_verilog wrappers.v
prep
flatten
miter -equiv -flatten -make_outputs -ignore_gold_x gold_wrapper gate_wrapper miter
hierarchy -top miter
async2sync
dffunmap
sat -verify -seq {depth} -set-init-zero -set-at 1 in_rst 1 -prove trigger 0 miter
""", folder, "collar_reset")
    if status != 0 or "SUCCESS!" not in log:
        fail(f"collar reset: the wrapper with bist_q reset to {reset_value} differs from the original "
             f"within {depth} cycles of reset (see {folder}/collar_reset.log)")
    print(f"PASS collar reset: bist_q reset to {reset_value} matches the original at every output and macro pin "
          f"for {depth} cycles from reset")


# LEFT ROOM IN THE FORWARD PASS
# The row is four bits and the left limit 8 or 16, so the compare that
# decides whether a block has room on the left never looks at row bit 1.
def left_room(rtl, folder, bit):
    text = read(os.path.join(rtl, "lmc_fwd_pass.v"))
    row = re.search(r"wire \[(\d+):0\]\s+row\s*=", text)
    limit = re.search(r"wire \[4:0\] left_limit = (chroma \? 5'd\d+ : 5'd\d+);", text)
    compare = re.search(r"wire \[4:0\] left_room\s*= \(\{1'b0, row\} < left_limit\)", text)
    if not row or not limit or not compare:
        fail("parse lmc_fwd_pass.v: no row, left_limit or left_room compare")
    width = int(row.group(1)) + 1
    source = f"""module left_room(input [{width - 1}:0] row, input chroma, output holds);
  wire [4:0] left_limit = {limit.group(1)};
  wire [{width - 1}:0] mutant_row = row & ~{width}'d{1 << bit};
  assign holds = (({{1'b0, row}} < left_limit) == ({{1'b0, mutant_row}} < left_limit));
endmodule
"""
    open(os.path.join(folder, "left_room.v"), "w").write(source)
    status, log = yosys("read_verilog left_room.v\nprep -top left_room\nsat -verify -prove holds 1 left_room\n",
                        folder, "left_room")
    if status != 0 or "SUCCESS!" not in log:
        fail(f"left room: row bit {bit} changes the compare with the left limit (see {folder}/left_room.log)")
    print(f"PASS left room: the compare of the {width}-bit row with the left limit ({limit.group(1)}) "
          f"does not depend on row bit {bit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--widest", type=int, help="log width up to which the column bound is proved")
    parser.add_argument("--collar-reset", default="15'h1000")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--row-bit", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    folder = os.path.abspath(arguments.out)
    column_bound(os.path.abspath(arguments.rtl), folder, arguments.widest)
    collar_reset(os.path.abspath(arguments.rtl), folder, arguments.collar_reset, arguments.depth)
    left_room(os.path.abspath(arguments.rtl), folder, arguments.row_bit)


main()
