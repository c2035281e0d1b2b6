import argparse
import math
import os
import re
import subprocess
import sys
import time

import cell_models
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
DOMAINS = ["clk_core", "clk_fabric", "clk_csr"]
MARGIN = 64
MIN_COMPARED = 32


class CheckError(Exception):
    pass


def cell_kind(cells, master):
    base = cell_models.VT_SUFFIX.match(master)
    base = base[1] if base else master
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith("ICG"):
        return "gate"
    cell = cells.get(master)
    if cell is None or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return "logic"
    function = re.sub(r"[\s()]", "", cell.functions.get(cell.outputs()[0], ""))
    if function == cell.inputs()[0]:
        return "buffer"
    if function == "!" + cell.inputs()[0]:
        return "inverter"
    return "logic"


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.kinds = {master: cell_kind(cells, master) for master in set(module.masters.values())}
        self.alias = {target: source for target, source in module.assigns}
        self.drivers = {}
        for name, pins in module.instances.items():
            cell = cells.get(module.masters[name])
            if cell is None:
                continue
            for pin, nets in pins.items():
                if cell.pins.get(pin) == "output" and len(nets) == 1:
                    self.drivers[nets[0]] = (name, pin)
        self.inputs = set()
        for port in module.ports:
            if module.directions[port] == "input":
                self.inputs.update(module.port_bits(port))
        self.clock_of_net = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise CheckError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def input_net(self, instance, pin):
        nets = self.module.instances[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # the clock port that reaches a net through buffers, inverters and clock gates
    def clock(self, net):
        path = []
        found = None
        while True:
            net = self.resolve(net)
            if net in self.clock_of_net:
                found = self.clock_of_net[net]
                break
            if net in self.inputs:
                found = net
                break
            if net in path or net not in self.drivers:
                break
            path.append(net)
            instance, _ = self.drivers[net]
            master = self.module.masters[instance]
            kind = self.kinds[master]
            if kind in ("buffer", "inverter"):
                source = self.input_net(instance, self.cells[master].inputs()[0])
            elif kind == "gate":
                source = self.input_net(instance, "CLK")
            else:
                break
            if source is None:
                break
            net = source
        for step in path:
            self.clock_of_net[step] = found
        return found

    # follows scan_out[index] back through QN to SI until a scan input port
    def chain(self, index):
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            net = self.resolve(net)
            if net in seen:
                raise CheckError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net in self.inputs:
                if net != f"scan_in[{index}]":
                    raise CheckError(f"chain {index} starts at {net}, not at scan_in[{index}]")
                return list(reversed(flops)), inversions
            if net not in self.drivers:
                raise CheckError(f"chain {index} is cut: net {net} has no driver")
            instance, pin = self.drivers[net]
            master = self.module.masters[instance]
            kind = self.kinds[master]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                source = self.input_net(instance, self.cells[master].inputs()[0])
            elif kind == "scan" and pin == "QN":
                flops.append(instance)
                inversions += 1
                source = self.input_net(instance, "SI")
            else:
                raise CheckError(f"chain {index} reaches {instance} ({master}) at pin {pin}")
            if source is None:
                raise CheckError(f"chain {index} is cut: {instance} ({master}) has no input connected")
            net = source


def trace_chains(design, max_length, errors):
    module = design.module
    for port in ("scan_in", "scan_out"):
        if port not in module.widths:
            raise CheckError(f"the netlist has no {port} port")
    count = len(module.port_bits("scan_in"))
    if len(module.port_bits("scan_out")) != count:
        raise CheckError("scan_in and scan_out differ in width")

    chains = []
    placed = {}
    for index in range(count):
        chain = {"index": index, "flops": None, "inversions": None, "clock": None}
        try:
            flops, inversions = design.chain(index)
        except CheckError as error:
            errors.append(str(error))
            chains.append(chain)
            continue
        if not flops:
            errors.append(f"chain {index} holds no flop")
            chains.append(chain)
            continue
        clocks = {design.clock(design.input_net(flop, "CLK") or "") for flop in flops}
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {index} has flops on {sorted(str(clock) for clock in clocks)}")
        if len(flops) > max_length:
            errors.append(f"chain {index} holds {len(flops)} flops, over {max_length}")
        for flop in flops:
            if flop in placed:
                errors.append(f"{flop} is on chains {placed[flop]} and {index}")
            placed[flop] = index
        chain.update(flops=flops, inversions=inversions, clock=sorted(str(clock) for clock in clocks)[0])
        chains.append(chain)

    # every scan flop on a chain, and chains of each domain counted and ordered
    scan_flops = [name for name, master in module.masters.items() if design.kinds[master] == "scan"]
    missing = [name for name in scan_flops if name not in placed]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, {missing[0]} the first")
    domain_flops = {}
    for name in scan_flops:
        clock = design.clock(design.input_net(name, "CLK") or "")
        domain_flops[clock] = domain_flops.get(clock, 0) + 1
    unknown = set(domain_flops) - set(DOMAINS)
    if unknown:
        errors.append(f"scan flops clocked from {sorted(str(clock) for clock in unknown)}")
    order = [chain["clock"] for chain in chains if chain["clock"] in DOMAINS]
    if order != sorted(order, key=DOMAINS.index):
        errors.append("chains are not numbered by domain in the order " + ", ".join(DOMAINS))
    for clock in DOMAINS:
        needed = math.ceil(domain_flops.get(clock, 0) / max_length)
        found = sum(chain["clock"] == clock for chain in chains)
        if found != needed:
            errors.append(f"{clock} has {domain_flops.get(clock, 0)} scan flops in {found} chains, {needed} needed")
    return chains, len(scan_flops)


def compare_report(chains, path, errors):
    if not os.path.isfile(path):
        raise CheckError(f"missing stitch report {path}")
    listed = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$", line.strip())
            if not match:
                raise CheckError(f"cannot read line of {path}: {line.strip()}")
            first, last = (name.replace("\\[", "[").replace("\\]", "]") for name in match.group(4, 5))
            listed[int(match[1])] = (match[2], int(match[3]), first, last)
    if len(listed) != len(chains):
        errors.append(f"the stitch report lists {len(listed)} chains, the netlist has {len(chains)}")
    for chain in chains:
        if chain["flops"] is None or chain["index"] not in listed:
            continue
        flops = [name[1:] if name.startswith("\\") else name for name in chain["flops"]]
        traced = (chain["clock"], len(flops), flops[0], flops[-1])
        if traced != listed[chain["index"]]:
            errors.append(f"chain {chain['index']} traces as {traced}, the stitch report gives {listed[chain['index']]}")


def run(command, log, timeout, what):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} did not finish in {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{what} failed with exit code {result.returncode} (log {log})")
    return time.time() - start


def fail(name, errors, summary=""):
    print(f"{name}: FAIL" + (f"; {summary}" if summary else ""))
    for message in errors:
        print(f"{name}: {message}")
    return 1


def read_trace(path, count):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no trace {path}")
    inputs, outputs = [], []
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["done"]:
                finished = True
                continue
            if len(fields) != 3 or len(fields[1]) != count or len(fields[2]) != count or int(fields[0]) != len(inputs):
                raise CheckError(f"cannot read trace line: {line.strip()}")
            inputs.append(fields[1][::-1].lower())
            outputs.append(fields[2][::-1].lower())
    if not finished:
        raise CheckError(f"the simulation did not finish its trace {path}")
    return inputs, outputs


def follows(inputs, outputs, index, length, inverted):
    for cycle in range(length, len(inputs)):
        expected = str(int(inputs[cycle - length][index]) ^ inverted)
        if outputs[cycle][index] != expected:
            return cycle
    return None


def observed(inputs, outputs, index):
    for length in range(len(inputs) - MIN_COMPARED + 1):
        for inverted in (0, 1):
            if follows(inputs, outputs, index, length, inverted) is None:
                return length, inverted
    return None


def check_runs(chains, traces, errors):
    inputs = traces[0][0]
    for other in traces[1:]:
        if other[0] != inputs:
            raise CheckError("the runs shifted different patterns")
    results = []
    for chain in chains:
        index = chain["index"]
        expected = None if chain["flops"] is None else (len(chain["flops"]), chain["inversions"] % 2)
        found = [observed(inputs, outputs, index) for _, outputs in traces]
        flushed = expected[0] if expected else len(inputs) - MARGIN
        unknown = [cycle for _, outputs in traces for cycle in range(flushed, len(inputs)) if outputs[cycle][index] not in "01"]
        differs = any(traces[0][1][cycle][index] != outputs[cycle][index] for _, outputs in traces[1:] for cycle in range(flushed, len(inputs)))
        if unknown:
            errors.append(f"scan_out[{index}] is unknown at cycle {unknown[0]}, after the chain is flushed")
        elif differs:
            errors.append(f"scan_out[{index}] does not follow scan_in[{index}]: it depends on the flops' starting values (X)")
        elif expected and found[0] != expected:
            seen = "matches no delay" if found[0] is None else f"follows after {found[0][0]} cycles, {'inverted' if found[0][1] else 'true'}"
            errors.append(f"scan_out[{index}] does not follow scan_in[{index}] after {expected[0]} cycles "
                          f"{'inverted' if expected[1] else 'true'} as traced: it {seen}")
        elif not expected and found[0] is not None:
            errors.append(f"scan_out[{index}] follows after {found[0][0]} cycles but its chain cannot be traced")
        elif not expected:
            errors.append(f"scan_out[{index}] does not follow scan_in[{index}] and its chain cannot be traced")
        results.append(found[0])
    return results


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    errors = []
    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"missing netlist {args.netlist}")
        module = netlist.read(args.netlist, "lugger_ise")
        models = os.path.join(args.work, "cells.v")
        cells = cell_models.build(module, args.liberty, os.path.join(HERE, "seq_cells.v"), args.macro_models, models)
        design = Design(module, cells)
        chains, flop_count = trace_chains(design, args.max_length, errors)
        compare_report(chains, args.stitch_report, errors)
        with open(os.path.join(args.work, "ports.vh"), "w") as handle:
            handle.write(netlist.port_declarations(module))

        # one build, then one run with every flop starting at 0 and one at 1
        build_seconds = run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
                             "-Wno-style", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                             "-Mdir", os.path.join(args.work, "obj"), "-o", "scan_shift_sim", "-I" + args.work,
                             os.path.join(HERE, "scan_shift_tb.sv"), models] + args.macro_models + [args.netlist],
                            os.path.join(args.work, "build.log"), args.build_timeout, "verilator build")
        lengths = [len(chain["flops"]) for chain in chains if chain["flops"] is not None]
        cycles = max(lengths, default=args.max_length) + MARGIN
        traces = []
        run_seconds = 0
        for start_value in (0, 1):
            trace = os.path.join(args.work, f"shift_{start_value}.txt")
            if os.path.exists(trace):
                os.remove(trace)
            run_seconds += run([os.path.join(args.work, "obj", "scan_shift_sim"), f"+cycles={cycles}", f"+trace={trace}",
                                f"+verilator+rand+reset+{start_value}", "+verilator+seed+1"],
                               os.path.join(args.work, f"shift_{start_value}.log"), args.run_timeout,
                               f"shift simulation from {start_value}")
            traces.append(read_trace(trace, len(chains)))
        results = check_runs(chains, traces, errors)
    except (OSError, netlist.NetlistError, cell_models.ModelError, CheckError) as error:
        return fail("scan_shift", errors + [str(error)])

    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        handle.write("chain clock length inversions observed\n")
        for chain, result in zip(chains, results):
            length = "-" if chain["flops"] is None else len(chain["flops"])
            inversions = "-" if chain["inversions"] is None else chain["inversions"]
            seen = "none" if result is None else f"{result[0]} {'inverted' if result[1] else 'true'}"
            handle.write(f"{chain['index']} {chain['clock']} {length} {inversions} {seen}\n")
    summary = (f"{len(chains)} chains, {flop_count} scan flops, {cycles} shift cycles, "
               f"build {build_seconds:.0f} s, runs {run_seconds:.1f} s, total {time.time() - start:.0f} s")
    if errors:
        return fail("scan_shift", errors, summary)
    print(f"scan_shift: PASS, every scan_out follows its scan_in after the traced length and polarity; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
