#!/usr/bin/env python3
# ============================================================================
# scan_bench.py            Scan shift testbench of the final netlist
# ============================================================================
"""Write a scan shift testbench for a gate netlist, and models of its cells.

    scan_bench.py NETLIST CHAIN_REPORT OUT_DIR LIBERTY...

The cell models are derived from the Liberty functions, since the kit's
Verilog models cover the RVT cells only. The chain lengths are those that
the stitching reported; every SDFH inverts, so a chain of odd length
inverts. The testbench holds scan_en and test_mode at 1, shifts a random
pattern through every chain at once and checks each scan_out bit against
the pattern, delayed by the chain's length.
"""

import gzip
import os
import re
import sys

CHAINS = 16
EXTRA_BITS = 64


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced group")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end())
            cell = {"pins": {}, "ff": None, "icg": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                pin_body = group_body(body, pin.end())
                cell["pins"][pin.group(1)] = {
                    "direction": attribute(pin_body, "direction"),
                    "function": attribute(pin_body, "function"),
                }
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if ff:
                ff_body = group_body(body, ff.end())
                cell["ff"] = (ff.group(1), ff.group(2),
                              attribute(ff_body, "clocked_on"), attribute(ff_body, "next_state"))
            cells[name] = cell
    return cells


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def cell_model(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(inputs + outputs))]
    lines += ["    input %s;" % pin for pin in inputs]
    lines += ["    output %s;" % pin for pin in outputs]
    if cell["icg"]:
        # Latch open while the clock is low; the gated clock follows it.
        clock, enable, test = "CLK", "ENA", "SE"
        lines += ["    reg IQ;",
                  "    always @(*) if (!%s) IQ = %s | %s;" % (clock, enable, test),
                  "    assign GCLK = %s & IQ;" % clock]
    else:
        if cell["ff"]:
            state, inverse, clock, next_state = cell["ff"]
            lines += ["    reg %s;" % state,
                      "    wire %s = ~%s;" % (inverse, state),
                      "    always @(posedge %s) %s <= %s;" % (clock, state, verilog_expression(next_state))]
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if function is None:
                raise SystemExit("scan_bench: %s/%s has no function" % (name, pin))
            lines.append("    assign %s = %s;" % (pin, verilog_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                chains[int(fields[0])] = int(fields[2])
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit("scan_bench: %s does not list chains 0 to %d" % (path, CHAINS - 1))
    return [(chains[chain], chains[chain] % 2) for chain in range(CHAINS)]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(chains):
    longest = max(length for length, _ in chains)
    cycles = longest + EXTRA_BITS
    lengths = ", ".join("%d" % length for length, _ in chains)
    parities = "".join("%d" % parity for _, parity in reversed(chains))
    return """`timescale 1ns/1ps
module scan_tb;
    localparam int CHAINS = %(chains)d;
    localparam int CYCLES = %(cycles)d;
    localparam int LENGTH [CHAINS] = '{%(lengths)s};
    localparam logic [CHAINS-1:0] PARITY = %(chains)d'b%(parities)s;

    logic core_clk = 0;
    logic hclk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [CYCLES];
    int errors = 0;
    int checked = 0;

    sod_top dut (
        .core_clk(core_clk), .hclk(hclk), .core_rst_n(1'b1), .hresetn(1'b1),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
        .state_in_tdata('0), .state_in_tvalid(1'b0), .state_in_tuser('0), .state_in_tlast(1'b0),
        .state_out_tready(1'b0),
        .luma_in_tdata('0), .luma_in_tvalid(1'b0), .luma_in_tuser('0), .luma_in_tlast(1'b0),
        .class_out_tready(1'b0), .tile_out_tready(1'b0),
        .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
        .ahb_hwdata('0), .ahb_hready(1'b1)
    );

    // Both clocks shift together at 100 MHz; inputs change on the falling edge.
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++)
            pattern[cycle] = CHAINS'($urandom);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            #5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    checked++;
                    if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
                        errors++;
                        if (errors <= 10)
                            $display("MISMATCH chain %%0d cycle %%0d: scan_out %%b, expected %%b",
                                     chain, cycle, scan_out[chain],
                                     pattern[cycle - LENGTH[chain]][chain] ^ PARITY[chain]);
                    end
                end
            end
            core_clk = 1;
            hclk = 1;
            #5;
            core_clk = 0;
            hclk = 0;
        end
        $display("scan shift: %%0d chains, %%0d cycles, %%0d bits checked, %%0d mismatches",
                 CHAINS, CYCLES, checked, errors);
        if (errors != 0)
            $error("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end
endmodule
""" % {"chains": CHAINS, "cycles": cycles, "lengths": lengths, "parities": parities}


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    netlist, chain_report, out_dir = sys.argv[1:4]
    libraries = sys.argv[4:]
    os.makedirs(out_dir, exist_ok=True)

    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
    cells = read_cells(libraries, used)
    missing = sorted(used - set(cells))
    if missing:
        raise SystemExit("scan_bench: no Liberty for %s" % ", ".join(missing))
    with open(os.path.join(out_dir, "cells.v"), "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")

    chains = read_chains(chain_report)
    with open(os.path.join(out_dir, "scan_tb.sv"), "w") as handle:
        handle.write(testbench(chains))
    for chain, (length, parity) in enumerate(chains):
        print("chain %2d  %4d flops  %s" % (chain, length, "inverting" if parity else "upright"))


if __name__ == "__main__":
    main()
