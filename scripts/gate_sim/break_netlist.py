import argparse
import re
import sys

import cell_models
import netlist
import scan_shift


def rewire(text, instance, pin, connection):
    head = re.search(rf"^\s*\S+\s+{re.escape(instance)}(?=[\s(])", text, re.M)
    if head is None:
        raise scan_shift.CheckError(f"no instance {instance} in the netlist")
    end = text.index(");", head.end())
    block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({connection})", text[head.end():end])
    if count != 1:
        raise scan_shift.CheckError(f"{instance} has no pin {pin}")
    return text[:head.end()] + block + text[end:]


def middle_flop(design, index):
    flops, _ = design.chain(index)
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description="copies of a gate netlist with a known fault, for the checks' own tests")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cut-chain", type=int, action="append", default=[], help="leave SI of the chain's middle flop open")
    parser.add_argument("--scan-enable-low", type=int, action="append", default=[], help="tie SE of the chain's middle flop to 0")
    parser.add_argument("--undrive", action="append", default=[], help="leave an output port without a driver")
    parser.add_argument("--unreset", nargs=2, action="append", default=[], metavar=("PORT", "CLOCK"),
                        help="drive an output port from a toggling flop without reset")
    args = parser.parse_args()

    try:
        module = netlist.read(args.netlist, "lugger_ise")
        cells = cell_models.read_liberty(args.liberty)
        design = scan_shift.Design(module, cells)
        with open(args.netlist) as handle:
            text = handle.read()

        for index in args.cut_chain:
            flop = middle_flop(design, index)
            text = rewire(text, flop, "SI", "")
            print(f"break_netlist: chain {index} cut at SI of {flop}")
        for index in args.scan_enable_low:
            flop = middle_flop(design, index)
            text = rewire(text, flop, "SE", "1'b0")
            print(f"break_netlist: SE of {flop} on chain {index} tied to 0")

        for port, clock in [(port, None) for port in args.undrive] + [tuple(item) for item in args.unreset]:
            if port not in design.drivers:
                raise scan_shift.CheckError(f"output {port} has no driving cell")
            instance, pin = design.drivers[port]
            text = rewire(text, instance, pin, "")
            if clock is None:
                print(f"break_netlist: {port} left undriven, {instance}/{pin} disconnected")
                continue
            flop = f" DFFHQNx1_ASAP7_75t_R unreset_{port} (.CLK({clock}),\n    .D({port}),\n    .QN({port}));\n"
            cut = text.rindex("endmodule")
            text = text[:cut] + flop + text[cut:]
            print(f"break_netlist: {port} driven by a flop without reset on {clock}")
    except (OSError, netlist.NetlistError, cell_models.ModelError, scan_shift.CheckError) as error:
        print(f"break_netlist: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
