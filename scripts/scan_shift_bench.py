#!/usr/bin/env python3
"""Usage: scan_shift_bench.py CHAINS.txt OUT.sv [--extra N]

Writes a testbench that shifts a pseudo-random stream through every scan chain
of the routed netlist and compares each flop and each scan_out with what the
chain description predicts.
"""
import argparse
import sys

CHAINS = 16
PERIOD_NS = 5.0


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 7:
            sys.exit(f"FAIL {path}:{number}: expected 7 columns, found {len(words)}")
        chain, position, name, root, _, _, inverted = words
        chains.setdefault(int(chain), []).append((int(position), name.replace("\\", ""), root, int(inverted)))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"FAIL {path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"FAIL {path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
    return chains


def chain_block(chain, flops, edge):
    length = len(flops)
    inversion = "".join(str(flop[3]) for flop in reversed(flops))
    lines = [
        f"  // chain {chain}, {length} flops, captured on the {edge} of scan_clk",
        f"  localparam logic [{length - 1}:0] INVERSION_{chain} = {length}'b{inversion};",
        f"  wire [{length - 1}:0] state_{chain};",
        f"  logic [{length - 1}:0] history_{chain};",
        f"  int captures_{chain} = 0;",
    ]
    for position, name, _, _ in flops:
        lines.append(f"  assign state_{chain}[{position}] = ~dut.\\{name} .QN;")

    capture = "posedge" if edge == "rising edge" else "negedge"
    sample = "negedge" if capture == "posedge" else "posedge"
    lines += [
        "",
        f"  always @({capture} scan_clk) if (shifting) begin",
        f"    history_{chain} <= {{history_{chain}[{length - 2}:0], scan_in[{chain}]}};",
        f"    captures_{chain} <= captures_{chain} + 1;",
        "  end",
        "",
        f"  always @({sample} scan_clk) if (shifting) begin",
        f"    if (captures_{chain} >= {length}) begin",
        f"      compare({chain}, state_{chain} ^ INVERSION_{chain} ^ history_{chain}, "
        f"$isunknown(state_{chain}), scan_out[{chain}] !== ~(history_{chain}[{length - 1}] ^ INVERSION_{chain}[{length - 1}]));",
        "    end",
        f"    scan_in[{chain}] <= stream[{chain}][0];",
        f"    stream[{chain}] <= {{stream[{chain}][30:0], stream[{chain}][31] ^ stream[{chain}][21] ^ stream[{chain}][1] ^ stream[{chain}][0]}};",
        "  end",
        "",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--extra", type=int, default=200)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    longest = max(len(flops) for flops in chains.values())
    shifts = longest + arguments.extra
    lengths = ", ".join(str(len(chains[chain])) for chain in range(CHAINS))

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam real PERIOD = {PERIOD_NS};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};",
        "",
        "  logic scan_clk = 1'b0;",
        "  logic shifting = 1'b0;",
        f"  logic [{CHAINS - 1}:0] scan_in = '0;",
        f"  wire [{CHAINS - 1}:0] scan_out;",
        f"  logic [31:0] stream [{CHAINS}];",
        "  int failures = 0;",
        "  int compares = 0;",
        "",
        "  platypus_pal dut (",
        "    .core_clk      (1'b0),",
        "    .core_rst_n    (1'b1),",
        "    .ctrl_clk      (1'b0),",
        "    .ctrl_rst_n    (1'b1),",
        "    .scan_clk      (scan_clk),",
        "    .test_mode     (1'b1),",
        "    .scan_en       (1'b1),",
        "    .scan_in       (scan_in),",
        "    .scan_out      (scan_out),",
        "    .pixel_valid   (1'b0),",
        "    .pixel_last    (1'b0),",
        "    .pixel_data    ('0),",
        "    .pixel_ready   (),",
        "    .palette_valid (1'b0),",
        "    .palette_last  (1'b0),",
        "    .palette_data  ('0),",
        "    .palette_ready (),",
        "    .index_valid   (),",
        "    .index_last    (),",
        "    .index_data    (),",
        "    .index_ready   (1'b0),",
        "    .recon_valid   (),",
        "    .recon_last    (),",
        "    .recon_data    (),",
        "    .recon_ready   (1'b0),",
        "    .summary_valid (),",
        "    .summary_data  (),",
        "    .summary_ready (1'b0),",
        "    .reg_req       (1'b0),",
        "    .reg_write     (1'b0),",
        "    .reg_addr      ('0),",
        "    .reg_wdata     ('0),",
        "    .reg_ack       (),",
        "    .reg_rdata     ()",
        "  );",
        "",
        "  // mismatches are given as positions counted from scan_in",
        "  function automatic void compare(int chain, logic [2047:0] difference, bit unknown, bit out_wrong);",
        "    compares++;",
        "    if (unknown || difference != '0 || out_wrong) begin",
        "      failures++;",
        "      if (failures <= 16) begin",
        "        for (int position = 0; position < LENGTH[chain]; position++)",
        "          if (difference[position] !== 1'b0) begin",
        "            $display(\"FAIL chain %0d position %0d holds the wrong value at %t\", chain, position, $realtime);",
        "            break;",
        "          end",
        "        if (out_wrong)",
        "          $display(\"FAIL scan_out[%0d] differs from the last flop's prediction at %t\", chain, $realtime);",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
        "    $timeformat(-9, 1, \" ns\", 12);",
        f"    for (int chain = 0; chain < {CHAINS}; chain++)",
        "      stream[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);",
        "    #(PERIOD);",
        "    shifting = 1'b1;",
        "    repeat (SHIFTS) begin",
        "      #(PERIOD / 2) scan_clk = 1'b1;",
        "      #(PERIOD / 2) scan_clk = 1'b0;",
        "    end",
        "    #(PERIOD / 2);",
        "    shifting = 1'b0;",
        f"    if (compares < {sum(shifts - len(flops) for flops in chains.values())})",
        "      $error(\"scan_shift: FAIL, only %0d comparisons\", compares);",
        "    else if (failures == 0)",
        f"      $display(\"scan_shift: PASS, {CHAINS} chains of %0d to %0d flops, %0d shifts, %0d comparisons\",",
        f"               {min(len(flops) for flops in chains.values())}, {longest}, SHIFTS, compares);",
        "    else",
        "      $error(\"scan_shift: FAIL, %0d of %0d comparisons differ\", failures, compares);",
        "    $finish;",
        "  end",
        "",
    ]
    for chain in range(CHAINS):
        edge = "rising edge" if chain < CHAINS // 2 else "falling edge"
        lines += chain_block(chain, chains[chain], edge)
    lines.append("endmodule")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_shift_bench: {arguments.out}, {sum(len(f) for f in chains.values())} flops, {shifts} shifts")


if __name__ == "__main__":
    main()
