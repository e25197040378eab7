#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 32
EXTRA_CYCLES = 64

parser = argparse.ArgumentParser(description="scan shift testbench from the stitched chains")
parser.add_argument("--chains", required=True, help="chain table of the stitcher (chain, clock, position, instance)")
parser.add_argument("--netlist", required=True, nargs="+",
                    help="stitched netlist, to count its scan flops, and those of its hardened blocks")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                    help="hardened block and its own chain table; its chains are segments of the top's")
parser.add_argument("--flop", default="SDF", help="start of the scan flop cell names")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

failures = []


# chains as the stitcher wrote them; a block's segment takes its length from a fifth column
def read_chains(path):
    members = collections.defaultdict(dict)
    clocks = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[4].isdigit() and int(fields[4]) > 0:
                length, segment = int(fields[4]), True
            elif len(fields) == 4:
                length, segment = 1, False
            else:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")
            clocks[chain] = clock
            members[chain][position] = (instance, length, segment)
    return members, clocks


def chain_lengths(members, count, where):
    lengths = []
    for chain in range(count):
        positions = members.get(chain, {})
        if not positions:
            failures.append(f"{where}chain {chain} is not in the chain table")
            lengths.append(0)
            continue
        covered = [position + step for position, (_, length, _) in positions.items() for step in range(length)]
        if sorted(covered) != list(range(len(covered))):
            failures.append(f"{where}chain {chain}: positions are not 0 to {len(covered) - 1}")
        lengths.append(len(covered))
    extra = sorted(set(members) - set(range(count)))
    if extra:
        failures.append(f"{where}chains {extra} lie outside scan_in/scan_out[{count - 1}:0]")
    return lengths


members, clocks = read_chains(args.chains)
lengths = chain_lengths(members, CHAINS, "")

blocks = {}
for item in args.block:
    module, _, table = item.partition("=")
    if not module or not table:
        sys.exit(f"--block {item}: MODULE=CHAINS expected")
    block_members, _ = read_chains(table)
    blocks[module] = block_members
block_lengths = {module: chain_lengths(block_members, len(block_members), f"{module} ")
                 for module, block_members in blocks.items()}

# scan flops and block instances of each module, then every scan flop in exactly one chain
flop_line = re.compile(r"^\s*(" + re.escape(args.flop) + r"\w*)\s+(\\\S+|\w+)\s*\(")
instance_line = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
flops = collections.defaultdict(set)
block_instances = collections.defaultdict(set)
for path in args.netlist:
    module = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^\s*module\s+(\w+)", line)
            if start:
                module = start.group(1)
                continue
            match = flop_line.match(line)
            if match:
                flops[module].add(match.group(2).lstrip("\\"))
                continue
            match = instance_line.match(line)
            if match and match.group(1) in blocks:
                block_instances[match.group(1)].add(match.group(2).lstrip("\\"))


def check_flops(members, in_netlist, where, netlist):
    listed = collections.Counter(name for chain in members.values() for name, _, segment in chain.values()
                                 if not segment)
    if not in_netlist:
        failures.append(f"no {args.flop}* cell found in {netlist}")
    twice = [name for name, count in listed.items() if count > 1]
    unchained = sorted(in_netlist - set(listed))
    missing = sorted(set(listed) - in_netlist)
    for what, names in (("in two chain places", twice), ("in no chain", unchained),
                        ("in the table but not the netlist", missing)):
        if names:
            failures.append(f"{where}{len(names)} scan flops {what}, such as {names[0]}")


in_netlist = set().union(*(names for module, names in flops.items() if module not in blocks))
check_flops(members, in_netlist, "", " ".join(args.netlist))

# each copy of a block appears once for each of its chains, at that chain's length
segments = collections.Counter()
for chain in members.values():
    for name, length, segment in chain.values():
        if not segment:
            continue
        match = re.fullmatch(r"(.+)/scan_in\[(\d+)\]", name)
        if not match:
            failures.append(f"segment {name} names no scan_in pin")
            continue
        instance, bit = match.group(1), int(match.group(2))
        segments[instance, bit] += 1
        module = next((module for module, names in block_instances.items() if instance in names), None)
        if module is None:
            failures.append(f"segment {name}: {instance} is no instance of a hardened block")
            continue
        if bit >= len(block_lengths[module]) or block_lengths[module][bit] != length:
            failures.append(f"segment {name} has length {length}, {module}'s chain table differs")
for module, names in block_instances.items():
    check_flops(blocks[module], flops.get(module, set()), f"{module}: ", f"module {module}")
    for instance in sorted(names):
        for chain in range(len(blocks[module])):
            if segments[instance, chain] != 1:
                failures.append(f"segment {instance}/scan_in[{chain}] is in {segments[instance, chain]} chain places")
for module in sorted(set(blocks) - set(block_instances)):
    failures.append(f"no instance of {module} in {' '.join(args.netlist)}")

for failure in failures:
    print(f"SCAN FAIL: {failure}")
if failures:
    sys.exit(1)
if blocks:
    block_flops = sum(len(flops.get(module, ())) * len(names) for module, names in block_instances.items())
    print(f"{len(in_netlist)} scan flops of the top and {block_flops} in {sum(segments.values())} block segments, "
          f"in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")
else:
    print(f"{len(in_netlist)} scan flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")

ports = """
  logic clk = 0;
  logic test_clock_enable = 0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire host_post_ready, host_free_ready, host_rd_valid, host_cpl_ready, host_wr_valid, host_wr_last;
  wire be_desc_valid, be_cpl_ready, reg_ack;
  wire [127:0] host_rd_req;
  wire [63:0] host_wr_addr;
  wire [255:0] host_wr_data;
  wire [31:0] host_wr_strb;
  wire [255:0] be_desc_data;
  wire [31:0] reg_rdata;

  mqe dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(clk), .reg_rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .host_post_valid(1'b0), .host_post_ready(host_post_ready), .host_post_data(64'd0),
    .host_free_valid(1'b0), .host_free_ready(host_free_ready), .host_free_data(64'd0),
    .host_rd_valid(host_rd_valid), .host_rd_ready(1'b0), .host_rd_req(host_rd_req),
    .host_cpl_valid(1'b0), .host_cpl_ready(host_cpl_ready), .host_cpl_data(256'd0), .host_cpl_tag(12'd0),
    .host_cpl_last(1'b0), .host_cpl_error(1'b0),
    .host_wr_valid(host_wr_valid), .host_wr_ready(1'b0), .host_wr_addr(host_wr_addr), .host_wr_data(host_wr_data),
    .host_wr_strb(host_wr_strb), .host_wr_last(host_wr_last),
    .be_desc_valid(be_desc_valid), .be_desc_ready(1'b0), .be_desc_data(be_desc_data),
    .be_cpl_valid(1'b0), .be_cpl_ready(be_cpl_ready), .be_cpl_data(128'd0),
    .reg_req(1'b0), .reg_ack(reg_ack), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_rdata(reg_rdata)
  );
"""

cycles = max(lengths) + EXTRA_CYCLES
length_list = ", ".join(str(length) for length in lengths)

bench = f"""// generated by scripts/scan_shift.py from {args.chains}
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
{ports}
  // both clocks from one 100 MHz test clock, as in shift mode
  always #5 clk = test_clock_enable && !clk;

  // one 31-bit pseudo-random sequence per chain, from its own seed
  logic [30:0] state [CHAINS];
  bit sent [CHAINS][CYCLES + 1];
  int compared [CHAINS];
  int wrong [CHAINS];
  int edges = 0;

  function automatic logic [30:0] advance(input logic [30:0] value);
    return {{value[29:0], value[30] ^ value[27]}};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234567 * (chain + 1) ^ 31'h5a5a5a5;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    #2;
    test_clock_enable = 1;
  end

  // new scan_in bits at the falling edge, sampled at the next rising edge
  always @(negedge clk) begin
    // every flop inverts (SDFH has QN only), so chain output = input delayed by its length, inverted if odd
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTH[chain]) begin
        logic expected;
        expected = sent[chain][edges - LENGTH[chain] + 1] ^ LENGTH[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 3)
            $error("chain %0d: scan_out %b after rising edge %0d, expected %b (bit sent at edge %0d, length %0d)",
                   chain, scan_out[chain], edges, expected, edges - LENGTH[chain] + 1, LENGTH[chain]);
        end
      end
    end

    if (edges == CYCLES) begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
                 wrong[chain]);
        if (wrong[chain] > 0 || compared[chain] < {EXTRA_CYCLES})
          failed++;
      end
      if (failed > 0)
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = advance(state[chain]);
      scan_in[chain] = state[chain][0];
      sent[chain][edges + 1] = state[chain][0];
    end
  end

  always @(posedge clk)
    edges++;

endmodule
"""

with open(args.output, "w") as out:
    out.write(bench)
