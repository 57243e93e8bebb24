#!/usr/bin/env python3
# Scan shift inputs

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")
KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MODELED_ELSEWHERE = {"fakeram7_256x256"}
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "assign"}


# Print a progress line
def say(message):
    print(f"scan_shift: {message}", flush=True)


# Read the instances of a netlist and the width of its scan outputs
def read_netlist(path):
    text = path.read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if master not in NOT_INSTANCES:
            instances[name.lstrip("\\")] = master
    width = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", text, re.M)
    return instances, int(width.group(1)) + 1 if width else 0


# Read the chain list, keeping every line it does not understand as a problem
def read_chains(path):
    chains = []
    problems = []
    header = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) inversions (\d+) from (.+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            index, clock, flops, inversions, start = match.groups()
            chains.append({"index": int(index), "clock": clock, "count": int(flops),
                           "inversions": int(inversions), "start": start, "flops": []})
            continue
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit() and chains:
            chain = chains[-1]
            if int(fields[0]) != chain["index"] or int(fields[1]) != len(chain["flops"]):
                problems.append(f"line {number}: expected chain {chain['index']} position {len(chain['flops'])}")
            chain["flops"].append(fields[2])
            continue
        problems.append(f"line {number} is not understood: {line[:80]}")
    return chains, problems


# Apply the edits of a bad case to the chain list
# swap CHAIN A B exchanges two positions, and drop CHAIN P removes one and shortens the header.
def apply_edits(chains, path):
    by_index = {chain["index"]: chain for chain in chains}
    for line in path.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "swap" and len(fields) == 4:
            flops = by_index[int(fields[1])]["flops"]
            first, second = int(fields[2]), int(fields[3])
            flops[first], flops[second] = flops[second], flops[first]
        elif fields[0] == "drop" and len(fields) == 3:
            chain = by_index[int(fields[1])]
            del chain["flops"][int(fields[2])]
            chain["count"] -= 1
            chain["inversions"] -= 1
        else:
            raise SystemExit(f"scan_shift: edit not understood in {path}: {line}")
        say(f"chain list edited: {line.strip()}")


# Hold the chain list to the netlist: every scan flop in exactly one chain, each chain from its own input
def check_chains(chains, problems, instances, ports):
    if not chains:
        problems.append("the chain list holds no chains")
    if len(chains) != ports:
        problems.append(f"{len(chains)} chains listed, the netlist has {ports} scan outputs")
    listed = set()
    for expected, chain in enumerate(chains):
        index = chain["index"]
        if index != expected:
            problems.append(f"chain {index} is listed where chain {expected} belongs")
        if chain["start"] != f"scan_in[{index}]":
            problems.append(f"chain {index} starts from {chain['start']}")
        if chain["count"] != len(chain["flops"]) or chain["count"] == 0:
            problems.append(f"chain {index} header gives {chain['count']} flops, {len(chain['flops'])} are listed")
        if chain["inversions"] < chain["count"]:
            problems.append(f"chain {index} has fewer inversions than flops")
        for name in chain["flops"]:
            master = instances.get(name)
            if master is None:
                problems.append(f"chain {index}: {name} is not in the netlist")
            elif not master.startswith("SDFH"):
                problems.append(f"chain {index}: {name} is a {master}, not a scan flop")
            if name in listed:
                problems.append(f"chain {index}: {name} is listed twice")
            listed.add(name)
    for name, master in sorted(instances.items()):
        if master.startswith("SDFH") and name not in listed:
            problems.append(f"scan flop {name} is in no chain")
    return problems


# Give the reset value seen at QN, or None where synthesis gave the flop no active-high synchronous reset
# that overrides its enable. Every flop stores its logical value and drives the inverse on QN.
def reset_qn(name):
    match = re.search(r"\$_SDFFE?_PP([01])[PN]?_$", name)
    if not match:
        return None
    return "0" if match.group(1) == "1" else "1"


# Write the chain table and the task that reads every flop through the hierarchy
def write_bench_tasks(chains, path):
    lines = ["task automatic set_chain_table;"]
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        resets = [reset_qn(name) for name in reversed(flops)]
        lines.append(f"  chain_length[{index}] = {chain['count']};")
        lines.append(f"  chain_inversions[{index}] = {chain['inversions']};")
        lines.append(f"  chain_plain[{index}] = {1 if chain['inversions'] == chain['count'] else 0};")
        lines.append(f"  chain_clock[{index}] = \"{chain['clock']}\";")
        lines.append(f"  reset_known[{index}] = {len(flops)}'b{''.join('0' if bit is None else '1' for bit in resets)};")
        lines.append(f"  reset_value[{index}] = {len(flops)}'b{''.join(bit or '0' for bit in resets)};")
        for position, name in enumerate(flops):
            lines.append(f"  flop_name[{index}][{position}] = \"{name}\";")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic sample_flops;")
    for chain in chains:
        outputs = ", ".join(f"dut.\\{name} .QN" for name in reversed(chain["flops"]))
        lines.append(f"  flop_state[{chain['index']}] = {{{outputs}}};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# Turn one kit cell into a simulation model of a given flavor
# The timing section and its extra gates are dropped, and the delayed copies of the pins become the pins,
# which is what Icarus makes of them without timing checks. Flop outputs get 1 ns so that a flop clocked late
# through the zero-delay clock tree never sees the new value of a flop clocked earlier at the same edge.
def cell_model(text, flavor):
    function, _, _ = text.partition("// Timing")
    function = re.sub(r"^\s*wire delayed_\w+(,\s*delayed_\w+)*;\n", "", function, flags=re.M)
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    if re.search(r"\baltos_dff", function):
        function = re.sub(r"^(\s*)buf \(", r"\1buf #1 (", function, flags=re.M)
    function = function.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ", 1)
    return function.rstrip() + "\nendmodule\n"


# Write a model of every cell the netlist uses, from the kit's own models
def write_cells(kit, masters, path):
    sources = {}
    primitives = {}
    for group in KIT_FILES:
        files = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not files:
            raise SystemExit(f"scan_shift: no {group} model in {kit}")
        text = files[0].read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(.*?^endmodule", text, re.M | re.S):
            sources[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    output = ["`timescale 1ns/10ps", ""] + list(primitives.values()) + [""]
    missing = []
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", master)
        if master in MODELED_ELSEWHERE:
            continue
        if not match or match.group(2) not in FLAVORS or match.group(1) not in sources:
            missing.append(master)
            continue
        output.append(cell_model(sources[match.group(1)], match.group(2)))
    path.write_text("\n".join(output))
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--kit", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--edit", type=pathlib.Path)
    arguments = parser.parse_args()

    # Read the netlist and the chain list
    instances, ports = read_netlist(arguments.netlist)
    say(f"netlist has {len(instances)} instances and {ports} scan outputs")
    chains, problems = read_chains(arguments.chains)
    if arguments.edit:
        apply_edits(chains, arguments.edit)
    problems = check_chains(chains, problems, instances, ports)
    say(f"chain list has {len(chains)} chains and {sum(len(chain['flops']) for chain in chains)} flops")
    for problem in problems[:20]:
        say(f"chain list: {problem}")
    if problems:
        say(f"{len(problems)} problems in the chain list")
        return 1

    # Write the cell models and the bench tasks
    missing = write_cells(arguments.kit, set(instances.values()), arguments.work / "cells.v")
    if missing:
        say(f"no kit model for {', '.join(missing)}")
        return 1
    say(f"{len(set(instances.values()) - MODELED_ELSEWHERE)} cell models written from {arguments.kit}")
    write_bench_tasks(chains, arguments.work / "scan_chains.svh")
    longest = max(len(chain["flops"]) for chain in chains)
    (arguments.work / "parameters").write_text(f"{len(chains)} {longest}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
