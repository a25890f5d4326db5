#!/usr/bin/env python3
import argparse
import random
import re
import sys

CLOCKS = ("clk_link", "clk_fab")
RESETS = ("rst_link_n", "rst_fab_n")
SCAN_ENABLE = "scan_en"
EXTRA_BITS = 96


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


# names may come as Tcl list words, braced or with escaped brackets
def plain(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    return re.sub(r"\\(.)", r"\1", word)


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or not words[0].isdigit():
            fail(f"{path}:{number}: expected index, scan input, scan output and flops")
        names = [plain(word) for word in words]
        chains.append({"index": int(names[0]), "input": names[1], "output": names[2], "flops": names[3:]})
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_top(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no module {top}")
    body = match.group(1)
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(high) if high else None, int(low) if low else None)
    instances = set()
    for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M):
        instances.add(name.lstrip("\\"))
    return ports, instances


def bit_port(name, ports):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in ports:
        fail(f"port {name} is not a port of the netlist")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="fei")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    ports, instances = read_top(arguments.netlist, arguments.top)

    seen = set()
    for chain in chains:
        bit_port(chain["input"], ports)
        bit_port(chain["output"], ports)
        if chain["index"] in seen:
            fail(f"chain {chain['index']} is listed twice")
        seen.add(chain["index"])
        missing = [flop for flop in chain["flops"] if flop not in instances]
        if missing:
            fail(f"chain {chain['index']}: {len(missing)} flops are not in the netlist, such as {missing[0]}")

    generator = random.Random(arguments.seed)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_BITS

    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", "",
             "  localparam real PERIOD = 10000.0;",
             f"  localparam int CYCLES = {cycles};", ""]
    for name, (direction, high, low) in ports.items():
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  logic {width}{name};")
    lines.append("")

    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    lines += [f"  {arguments.top} dut (", connections, "  );", ""]

    lines += ["  initial begin", "    clk_link = 1'b0;", "    clk_fab = 1'b0;", "  end",
              "  always #(PERIOD / 2) clk_link = ~clk_link;",
              "  always #(PERIOD / 2) clk_fab = ~clk_fab;", ""]

    for chain in chains:
        index = chain["index"]
        pattern = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  logic [0:CYCLES-1] pattern_{index} = {cycles}'b{pattern};")
        lines.append(f"  logic [0:CYCLES-1] observed_{index};")
    lines.append("")

    lines += ["  int failures = 0;", "", "  initial begin"]
    for name, (direction, high, low) in ports.items():
        if direction != "input" or name in CLOCKS:
            continue
        value = "'1" if name in RESETS or name == SCAN_ENABLE else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["", "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clk_link);"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"      observed_{index}[cycle] = {chain['output']};")
        lines.append(f"      {chain['input']} = pattern_{index}[cycle];")
    lines += ["    end", ""]

    for chain in chains:
        index, length = chain["index"], len(chain["flops"])
        lines += [
            f"    begin",
            f"      automatic int true_bits = 0;",
            f"      automatic int inverted_bits = 0;",
            f"      for (int cycle = 0; cycle + {length} < CYCLES; cycle++) begin",
            f"        if (observed_{index}[cycle + {length}] === pattern_{index}[cycle]) true_bits++;",
            f"        if (observed_{index}[cycle + {length}] === ~pattern_{index}[cycle]) inverted_bits++;",
            f"      end",
            f"      if (true_bits == CYCLES - {length} || inverted_bits == CYCLES - {length}) begin",
            f"        $display(\"SCAN chain {index}: {length} flops from {chain['input']} to {chain['output']} shift whole%s\",",
            f"                 inverted_bits != 0 ? \", inverted\" : \"\");",
            f"      end else begin",
            f"        $display(\"SCAN chain {index}: {length} flops from {chain['input']} to {chain['output']} do not shift"
            f" (%0d of %0d bits arrive)\", true_bits > inverted_bits ? true_bits : inverted_bits, CYCLES - {length});",
            f"        failures++;",
            f"      end",
            f"    end",
        ]
    lines += ["",
              "    if (failures != 0) begin",
              f"      $display(\"SCAN FAIL: %0d of {len(chains)} chains do not shift\", failures);",
              "      $error(\"scan chains broken\");",
              "    end else begin",
              f"      $display(\"SCAN PASS: {len(chains)} chains shift whole\");",
              "    end",
              "    $finish;",
              "  end", "", "endmodule", ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
