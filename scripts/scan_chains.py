#!/usr/bin/env python3
import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDFHx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ["core_clk", "apb_pclk"]


class Module:
    def __init__(self, data):
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.drivers = {}
        self.loads = {}
        self.output_bits = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                if info["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                else:
                    self.output_bits.setdefault(bit, []).append(label)
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell, pin, index))

    def cell_type(self, cell):
        return self.cells[cell]["type"]

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]


# SCAN PATH
def next_elements(module, bit, blocks):
    # Every chain element that a net reaches through buffers and inverters, as
    # (kind, cell, index, inversions) with kind flop, block or end
    found = []
    stack = [(bit, 0)]
    seen = set()
    while stack:
        bit, inversions = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for label in module.output_bits.get(bit, []):
            if label.startswith("scan_out["):
                found.append(("end", label, int(label[9:-1]), inversions))
        for cell, pin, index in module.loads.get(bit, []):
            cell_type = module.cell_type(cell)
            if FLOP.match(cell_type) and pin == "SI":
                found.append(("flop", cell, 0, inversions))
            elif cell_type in blocks and pin == "scan_in":
                found.append(("block", cell, index, inversions))
            elif BUFFER.match(cell_type) and pin == "A":
                stack.append((module.pin_bit(cell, "Y"), inversions))
            elif INVERTER.match(cell_type) and pin == "A":
                stack.append((module.pin_bit(cell, "Y"), inversions + 1))
    return found


def clock_root(module, bit):
    # The input port behind a clock pin, through buffers, inverters and clock gates
    inversions = 0
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return ("~" if inversions % 2 else "") + driver[1]
        cell = driver[0]
        cell_type = module.cell_type(cell)
        if BUFFER.match(cell_type) or INVERTER.match(cell_type):
            inversions += 1 if INVERTER.match(cell_type) else 0
            bit = module.pin_bit(cell, "A")
        elif CLOCK_GATE.match(cell_type):
            bit = module.pin_bit(cell, "CLK")
        else:
            return f"{cell}/{driver[1]}"
    return "a loop"


def trace_chain(module, chain, blocks):
    record = {"chain": chain, "flops": 0, "inversions": 0, "clocks": set(),
              "first": None, "last": None, "members": [], "errors": []}
    bit = module.port_bit("scan_in", chain)
    visited = set()
    where = f"scan_in[{chain}]"
    while True:
        found = next_elements(module, bit, blocks)
        if len(found) != 1:
            names = ", ".join(f"{kind} {cell}" for kind, cell, _, _ in found) or "nothing"
            record["errors"].append(f"after {where} the scan path reaches {names}")
            return record
        kind, cell, index, inversions = found[0]
        record["inversions"] += inversions
        if kind == "end":
            if index != chain:
                record["errors"].append(f"ends on scan_out[{index}]")
            return record
        if (cell, index) in visited:
            record["errors"].append(f"loops back to {cell}")
            return record
        visited.add((cell, index))
        if kind == "flop":
            record["flops"] += 1
            record["inversions"] += 1
            record["members"].append(cell)
            record["clocks"].add(clock_root(module, module.pin_bit(cell, "CLK")))
            bit = module.pin_bit(cell, "QN")
        else:
            inner = blocks[module.cell_type(cell)][index]
            if inner["errors"]:
                record["errors"].append(f"{cell} chain {index} is broken")
                return record
            record["flops"] += inner["flops"]
            record["inversions"] += inner["inversions"]
            record["members"].append(f"{cell} chain {index}")
            for clock in inner["clocks"]:
                port = clock.lstrip("~")
                if port in module.cells[cell]["connections"]:
                    outer = clock_root(module, module.pin_bit(cell, port))
                    if clock.startswith("~"):
                        outer = outer[1:] if outer.startswith("~") else "~" + outer
                    record["clocks"].add(outer)
                else:
                    record["clocks"].add(f"{cell}/{clock}")
            bit = module.pin_bit(cell, "scan_out", index)
        where = record["members"][-1]
        record["first"] = record["first"] or where
        record["last"] = where


def trace_module(module, blocks):
    chains = [trace_chain(module, chain, blocks) for chain in range(len(module.ports["scan_in"]["bits"]))]

    # Every scan flop of the level, in the blocks included, sits on exactly one chain.
    placed = {}
    for record in chains:
        for member in record["members"]:
            placed.setdefault(member, []).append(record["chain"])
    problems = []
    unplaced = [cell for cell, info in module.cells.items() if FLOP.match(info["type"]) and cell not in placed]
    if unplaced:
        problems.append(f"{len(unplaced)} scan flops are on no chain, first {', '.join(unplaced[:3])}")
    for member, on in placed.items():
        if len(on) > 1:
            problems.append(f"{member} is on chains {on}")
    for cell, info in module.cells.items():
        for index in range(len(blocks.get(info["type"], []))):
            if f"{cell} chain {index}" not in placed:
                problems.append(f"{cell} chain {index} is on no chain")
    for record in chains:
        clocks = record["clocks"]
        if len(clocks) > 1 or any(clock not in CLOCKS for clock in clocks):
            record["errors"].append("clocked by " + ", ".join(sorted(clocks)))
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("top")
    parser.add_argument("table")
    parser.add_argument("memory")
    parser.add_argument("order")
    args = parser.parse_args()

    with open(args.netlist_json) as handle:
        design = json.load(handle)["modules"]

    # Blocks first, so that the level above can use their chains
    blocks = {}
    problems = []
    order = [name for name in design if name != args.top] + [args.top]
    for name in order:
        data = design[name]
        if data.get("attributes", {}).get("blackbox") or "scan_in" not in data["ports"]:
            continue
        module = Module(data)
        chains, found = trace_module(module, blocks)
        blocks[name] = chains
        for record in chains:
            problems += [f"{name} chain {record['chain']}: {text}" for text in record["errors"]]
        problems += [f"{name}: {text}" for text in found]

    # TABLE
    chains = blocks[args.top]
    with open(args.table, "w") as table, open(args.memory, "w") as memory:
        table.write(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'polarity':>9} {'clock':>9} {'trace':>6}  first / last element\n")
        for record in chains:
            clock = ",".join(sorted(record["clocks"])) or "-"
            polarity = record["inversions"] % 2
            table.write(f"{record['chain']:>5} {record['flops']:>6} {record['inversions']:>9} "
                        f"{'inverting' if polarity else 'true':>9} {clock:>9} {'broken' if record['errors'] else 'ok':>6}  "
                        f"{record['first']} / {record['last']}\n")
            # A broken chain gets length 0, which the bench reports as having no expectation.
            length = 0 if record["errors"] else record["flops"]
            clock_index = CLOCKS.index(clock) if clock in CLOCKS else 0
            memory.write(f"{length:x} {polarity:x} {clock_index:x}\n")
        for text in problems:
            table.write(f"ERROR {text}\n")
    with open(args.order, "w") as order:
        for record in chains:
            for position, member in enumerate(record["members"]):
                order.write(f"{record['chain']} {position} {member}\n")
    with open(args.table) as table:
        sys.stdout.write(table.read())
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
