#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist: trace them, then check a shift simulation."""
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}


def read_netlist(path):
    """Instances as (name, master, pins), a map from net to its driving instance, and the input ports."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = []
    driver = {}
    inputs = set()
    for high, low, names in re.findall(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in names.replace(",", " ").split():
            if high:
                inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                inputs.add(name)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            cell = (f"assign {assign[1]}", "assign", {"A": assign[2], "Y": assign[1]})
            instances.append(cell)
            driver[assign[1]] = cell
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell[1] in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", cell[3])}
        instance = (cell[2], cell[1], pins)
        instances.append(instance)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = instance
    return instances, driver, inputs


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB", "assign"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def clock_root(net, driver, cache):
    """Net at the root of a clock, through buffers, inverters and clock gates, with its polarity."""
    path = []
    while net not in cache:
        cell = driver.get(net)
        if cell is None:
            cache[net] = (net, False)
            break
        name, master, pins = cell
        if master.startswith("ICG"):
            path.append((net, False))
            net = pins.get("CLK", "")
        elif is_buffer(master) or is_inverter(master):
            path.append((net, is_inverter(master)))
            net = pins.get("A", "")
        else:
            cache[net] = (f"{master} {name}", False)
            break
    root, inverted = cache[net]
    for visited, inverting in reversed(path):
        inverted ^= inverting
        cache[visited] = (root, inverted)
    return ("~" if inverted else "") + root


def trace(index, driver, clocks):
    """Flops and latches of chain `index`, from scan_in to scan_out, with the output inversion."""
    stages, inverted, seen = [], False, set()
    net = f"scan_out[{index}]"
    while net != f"scan_in[{index}]":
        cell = driver.get(net)
        if cell is None:
            raise ValueError(f"reaches net '{net}', which is not scan_in[{index}] and has no driver")
        name, master, pins = cell
        if name in seen:
            raise ValueError(f"loops at {name}")
        seen.add(name)
        if is_flop(master) and "SI" in pins:
            stages.append(("flop", name, clocks(pins["CLK"])))
            inverted = not inverted
            net = pins["SI"]
        elif is_latch(master):
            stages.append(("latch", name, clocks(pins["CLK"])))
            net = pins["D"]
        elif is_buffer(master) or is_inverter(master):
            inverted ^= is_inverter(master)
            net = pins["A"]
        else:
            raise ValueError(f"passes through {master} {name}")
        if not net:
            raise ValueError(f"{name} has an open input")
    stages.reverse()
    return stages, inverted


def chain_faults(stages, inputs):
    """Clock crossings without a lockup latch, and segments ending on a synchronizer first stage."""
    faults = []
    for before, after in zip(stages, stages[1:]):
        if before[0] == "flop" and after[0] == "flop" and before[2] != after[2]:
            faults.append(f"{before[1]} ({before[2]}) feeds {after[1]} ({after[2]}) without a lockup latch")
        if before[0] == "flop" and after[0] == "latch" and before[2] != after[2]:
            faults.append(f"lockup latch {after[1]} is clocked by {after[2]}, not by {before[2]} like {before[1]}")
    for stage, after in zip(stages, stages[1:] + [("end",)]):
        if stage[0] == "flop" and after[0] != "flop" and "first_stage" in stage[1]:
            faults.append(f"segment ends on synchronizer first stage {stage[1]}")
    for stage in stages:
        if stage[2].lstrip("~") not in inputs:
            faults.append(f"clock of {stage[1]} comes from {stage[2] or 'an open pin'}, not from an input port")
    return faults


def command_trace(netlist, table):
    instances, driver, inputs = read_netlist(netlist)
    cache = {}
    flop_count = sum(1 for name, master, pins in instances if is_flop(master))
    shortest, longest = flop_count // CHAINS, -(-flop_count // CHAINS)
    print(f"{netlist}: {len(instances)} cells, {flop_count} flops, "
          f"expected chain length {shortest}" + (f" or {longest}" if longest != shortest else ""))

    failed, chained = 0, set()
    with open(table, "w") as out:
        for index in range(CHAINS):
            try:
                stages, inverted = trace(index, driver, lambda net: clock_root(net, driver, cache))
                flops = sum(1 for stage in stages if stage[0] == "flop")
                latches = [stage[1] for stage in stages if stage[0] == "latch"]
                faults = chain_faults(stages, inputs)
                if not shortest <= flops <= longest:
                    faults.append(f"length {flops} is outside {shortest}..{longest}")
            except ValueError as error:
                stages, flops, latches, inverted, faults = [], -1, [], False, [str(error)]
            chained.update(stage[1] for stage in stages if stage[0] == "flop")
            failed += bool(faults)
            print(f"chain {index:2}: {flops:4} flops, {len(latches)} latches"
                  + (f" ({' '.join(latches)})" if latches else "")
                  + (", inverted" if inverted else "") + (", trace FAIL" if faults else ", trace ok"))
            for fault in faults:
                print(f"          {fault}")
            out.write(f"{index} {flops} {int(inverted)} {int(bool(faults))}\n")

    if len(chained) != flop_count:
        print(f"{flop_count - len(chained)} of {flop_count} flops are on no traced chain")
        failed += 1
    return 1 if failed else 0


def command_check(table, dump):
    chains = [list(map(int, line.split())) for line in open(table)]
    samples = [line.split() for line in open(dump) if re.fullmatch(r"[01xz]{16} [01xz]{16}\s*", line)]
    failed = len(chains) != CHAINS
    for index, length, inverted, traced_bad in chains:
        bit = CHAINS - 1 - index
        sent = [sample[0][bit] for sample in samples]
        seen = [sample[1][bit] for sample in samples]
        first = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        expected = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
        compared = len(samples) - length
        if first is None:
            problem = f"no data at scan_out in {len(samples)} cycles"
        elif traced_bad or length < 0:
            problem = f"trace failed, first data after {first} cycles"
        elif first != length:
            problem = f"first data after {first} cycles, traced length {length}"
        elif compared < 64:
            problem = f"only {compared} cycles compared"
        else:
            wrong = [cycle for cycle in range(length, len(samples))
                     if seen[cycle] != expected.get(sent[cycle - length])]
            problem = f"{len(wrong)} of {compared} bits wrong, first in cycle {wrong[0]}" if wrong else None
        failed |= problem is not None
        print(f"chain {index:2}: " + (f"FAIL {problem}" if problem else
                                      f"pass, {compared} bits came out after exactly {length} cycles"))
    return 1 if failed else 0


if __name__ == "__main__":
    commands = {"trace": command_trace, "check": command_check}
    if len(sys.argv) != 4 or sys.argv[1] not in commands:
        sys.exit("usage: scan_chains.py trace NETLIST TABLE | check TABLE DUMP")
    sys.exit(commands[sys.argv[1]](*sys.argv[2:]))
