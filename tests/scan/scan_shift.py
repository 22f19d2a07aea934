#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : testbench and file list for scan shifting
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

PATTERN_BITS = 128
VTS = ("L", "SL")


def fail(message):
    sys.exit(f"ERROR scan_shift: {message}")


def read_chains(path, level):
    chains = []
    listed_level = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "level" and len(words) == 2:
                listed_level = words[1]
            elif (words[0] == "chain" and len(words) == 7 and words[1].isdigit()
                  and words[3].isdigit() and words[4] in ("yes", "no")):
                chains.append({"bit": int(words[1]), "domain": words[2], "length": int(words[3]),
                               "inverts": words[4] == "yes", "first": words[5], "last": words[6]})
            else:
                fail(f"{path}:{number} is not a chain entry: {text}")
    if listed_level != level:
        fail(f"{path} lists chains of {listed_level}, not {level}")
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def read_ports(netlist, level):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{netlist} holds no module {level}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;",
            module.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no ports found in {level}")
    return text, ports


# The kit models its cells in RVT only. The other flavours have the same
# logic, so run-time copies take their names. The primitives, which the RVT
# models already define, are left out of the copies.
def cell_models(cell_dir, out_dir):
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(cell_dir, "empty.v"))
    for path in sources:
        if not os.path.isfile(path):
            fail(f"cell model {path} is missing")
    models = list(sources)
    os.makedirs(out_dir, exist_ok=True)
    for vt in VTS:
        copy = os.path.join(out_dir, f"cells_{vt}.v")
        with open(copy, "w") as out:
            for path in sources:
                with open(path) as handle:
                    text = handle.read()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
        models.append(copy)
    return models


# Text of a flop's instance in the netlist, as start and end offsets
def instance_span(text, name):
    name = name.replace("\\", "")
    start = text.find("\\" + name + " ")
    if start < 0:
        fail(f"flop {name} is not in the netlist")
    return start, text.find(";", start)


# The table must come from the same database as the netlist.
def check_ends(text, chains):
    for chain in chains:
        instance_span(text, chain["first"])
        instance_span(text, chain["last"])


# Ties the SI pin of a chain's last flop low, which cuts its last link.
def cut_link(text, chain):
    name = chain["last"].replace("\\", "")
    start, end = instance_span(text, chain["last"])
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        fail(f"flop {name} has no single SI connection")
    return text[:start] + cut + text[end:]


def testbench(level, ports, chains):
    names = {name for _, name, _ in ports}
    for required in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if required not in names:
            fail(f"{level} has no port {required}")
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS + 2

    lines = [
        "// scan_shift_tb.sv : scan shift testbench, written by scan_shift.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic shift_clk = 1'b1;",
        "  always #5 shift_clk = ~shift_clk;",
        "",
    ]
    for direction, name, width in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += ["", f"  {level} dut ("]
    lines += [f"    .{name}({name})," for _, name, _ in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", ""]

    # Inputs other than the clocks and scan stay inactive through the shift.
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in ("clk", "aclk"):
            lines.append(f"  assign {name} = shift_clk;")
        elif name in ("scan_en", "scan_mode") or name.endswith("_n") or name.endswith("resetn"):
            lines.append(f"  assign {name} = '1;")
        elif name != "scan_in":
            lines.append(f"  assign {name} = '0;")

    lines += [
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        "  int   bit_of     [CHAINS] = '{" + ", ".join(str(c["bit"]) for c in chains) + "};",
        "  int   length_of  [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "  logic inverts_of [CHAINS] = '{" + ", ".join("1'b1" if c["inverts"] else "1'b0" for c in chains) + "};",
        "",
        "  logic [31:0] state   [CHAINS];",
        "  logic        history [CHAINS][CYCLES];",
        "  int          misses  [CHAINS];",
        "  int          seen    [CHAINS];",
        "  int          cycle;",
        "",
        "  initial begin",
        "    scan_in = '0;",
        "    cycle = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c]  = 32'hACE1_0001 + 32'h9E37 * c;",
        "      misses[c] = 0;",
        "      seen[c]   = 0;",
        "    end",
        "  end",
        "",
        "  // Sample each output, then present the next pattern bit, at the",
        "  // falling edge. After n rising edges a chain of n flops shows bit 0,",
        "  // inverted when the chain table says that the chain inverts.",
        "  always @(negedge shift_clk) begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (cycle >= length_of[c] && cycle < length_of[c] + PATTERN) begin",
        "        seen[c]++;",
        "        if (scan_out[bit_of[c]] !== (history[c][cycle - length_of[c]] ^ inverts_of[c]))",
        "          misses[c]++;",
        "      end",
        "      state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};",
        "      history[c][cycle] = state[c][0];",
        "      scan_in[bit_of[c]] = state[c][0];",
        "    end",
        "  end",
        "",
        "  always @(posedge shift_clk) begin",
        "    cycle <= cycle + 1;",
        "    if (cycle == CYCLES - 1) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (misses[c] != 0 || seen[c] != PATTERN)",
        "          $error(\"scan shift: chain %0d (%0d flops, %0s): %0d of %0d pattern bits wrong\",",
        "                 bit_of[c], length_of[c], inverts_of[c] ? \"inverting\" : \"not inverting\",",
        "                 misses[c], seen[c]);",
        "        else",
        "          $display(\"scan shift: chain %0d (%0d flops, %0s): %0d pattern bits out after %0d cycles\",",
        "                   bit_of[c], length_of[c], inverts_of[c] ? \"inverting\" : \"not inverting\",",
        "                   seen[c], length_of[c]);",
        "      end",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="store_true", help="cut the last link of the first chain")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.macro:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    chains = read_chains(args.chains, args.level)
    text, ports = read_ports(args.netlist, args.level)
    check_ends(text, chains)
    os.makedirs(args.out, exist_ok=True)

    netlist = args.netlist
    if args.cut:
        netlist = os.path.join(args.out, f"{args.level}_cut.v")
        with open(netlist, "w") as out:
            out.write(cut_link(text, chains[0]))

    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.level, ports, chains))

    files = cell_models(args.cells, os.path.join(args.out, "cells")) + args.macro + [netlist, bench]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")


if __name__ == "__main__":
    main()
