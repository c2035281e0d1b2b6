import argparse
import os
import re
import sys
import time

import cell_models
import netlist
from scan_shift import CheckError, fail, run

HERE = os.path.dirname(os.path.abspath(__file__))
PHASES = ["reset1", "run1", "reset2", "run2"]


def control_outputs(module, pattern):
    outputs = [port for port in module.ports if module.directions[port] == "output" and re.search(pattern, port)]
    if not outputs:
        raise CheckError(f"no output of the top matches '{pattern}'")
    return outputs


def write_controls(outputs, path):
    fields = " ".join(f"{port}=%b" for port in outputs)
    with open(path, "w") as handle:
        handle.write("task automatic sample_controls(input string phase);\n")
        handle.write(f'  $fdisplay(log, "%s %0t {fields}", phase, $time, {", ".join(outputs)});\n')
        handle.write("endtask\n")


def check_log(path, outputs, low_in_reset, errors):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no log {path}")
    samples = {phase: 0 for phase in PHASES}
    reported = set()
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "done":
                finished = True
                continue
            if len(fields) < 2 or fields[0] not in ["power"] + PHASES:
                raise CheckError(f"cannot read log line: {line.strip()}")
            phase, when = fields[0], fields[1]
            if phase == "power":
                continue
            samples[phase] += 1
            try:
                values = dict(field.split("=", 1) for field in fields[2:])
            except ValueError:
                raise CheckError(f"cannot read log line: {line.strip()}")
            for port in outputs:
                value = values.get(port)
                if value is None:
                    key = ("missing", port)
                    message = f"{port} is missing from the simulation log"
                elif re.search(r"[xXzZ]", value):
                    key = ("unknown", port, phase)
                    message = f"{port} is {value.lower()} at {when} ps in {phase}"
                elif phase.startswith("reset") and port in low_in_reset and value != "0":
                    key = ("high", port, phase)
                    message = f"{port} is {value} at {when} ps in {phase}, with its reset asserted"
                else:
                    continue
                if key not in reported:
                    reported.add(key)
                    errors.append(message)
    if not finished:
        raise CheckError(f"the simulation did not finish its log {path}")
    for phase, count in samples.items():
        if count == 0:
            errors.append(f"no sample in {phase}")
    return samples


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--controls", default=r"(valid|ready|ack|req|irq)$")
    parser.add_argument("--low-in-reset", default=r"(valid|ready)$")
    parser.add_argument("--compile-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    errors = []
    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"missing netlist {args.netlist}")
        module = netlist.read(args.netlist, "lugger_ise")
        models = os.path.join(args.work, "cells.v")
        cell_models.build(module, args.liberty, os.path.join(HERE, "seq_cells.v"), args.macro_models, models)
        outputs = control_outputs(module, args.controls)
        low_in_reset = [port for port in outputs if re.search(args.low_in_reset, port)]
        with open(os.path.join(args.work, "ports.vh"), "w") as handle:
            handle.write(netlist.port_declarations(module))
        write_controls(outputs, os.path.join(args.work, "controls.vh"))

        simulation = os.path.join(args.work, "reset_xcheck.vvp")
        log = os.path.join(args.work, "reset_xcheck.txt")
        for path in (simulation, log):
            if os.path.exists(path):
                os.remove(path)
        compile_seconds = run(["iverilog", "-g2012", "-o", simulation, "-I", args.work, "-s", "reset_xcheck_tb",
                               os.path.join(HERE, "reset_xcheck_tb.sv"), models] + args.macro_models + [args.netlist],
                              os.path.join(args.work, "compile.log"), args.compile_timeout, "iverilog")
        run_seconds = run(["vvp", "-n", simulation, f"+log={log}"], os.path.join(args.work, "run.log"),
                          args.run_timeout, "reset simulation")
        samples = check_log(log, outputs, low_in_reset, errors)
    except (OSError, netlist.NetlistError, cell_models.ModelError, CheckError) as error:
        return fail("reset_xcheck", errors + [str(error)])

    summary = (f"{len(outputs)} control outputs ({', '.join(outputs)}), "
               f"{sum(samples.values())} samples over two resets, "
               f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - start:.0f} s")
    if errors:
        return fail("reset_xcheck", errors, summary)
    print(f"reset_xcheck: PASS, every control output known after each reset and every ready and valid low in reset; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
