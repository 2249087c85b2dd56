#!/usr/bin/env python3
"""Writes a broken copy of a good netlist, on which a netlist check must fail.

usage: tests/netlist/break_netlist.py FAULT NETLIST, from the repository root; the copy is
build/netcheck/cases/FAULT.v

faults:
  reset_cut      the register behind pd_valid feeds back its own output instead of its reset logic
  chain_skip     one flop in the middle of chain 3 is bypassed
  scan_enable    one flop in the middle of chain 5 has SE tied low
  chain_mix      a flop of chain 2 and a flop of chain 8 swap places
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def reference(design, net):
    """A net as written in verilog: a bit of a declared bus, a constant or an escaped name."""
    if net.startswith("const:"):
        return "1'b" + net[-1]
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and design.widths.get(match.group(1)) is not None:
        base = match.group(1)
        base = base if re.fullmatch(r"[A-Za-z_]\w*", base) else "\\%s " % base
        return "%s[%s]" % (base, match.group(2))
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\%s " % net


def reconnect(text, design, instance, pin, net):
    """Rewrites one pin connection of one instance."""
    name = re.escape("\\" + instance) if not re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape(instance)
    match = re.search(r"(?<![\w$.\\])%s\s+\(" % name, text)
    if match is None:
        netlist.fail("break: instance %s not found in the text" % instance)
    end = text.index(";", match.end())
    statement = text[match.start():end]
    pattern = re.compile(r"\.%s\s*\((?:[^()]|\\\S+)*\)" % re.escape(pin))
    if not pattern.search(statement):
        netlist.fail("break: pin %s of %s not found" % (pin, instance))
    statement = pattern.sub(lambda _: ".%s(%s)" % (pin, reference(design, net)), statement, count=1)
    return text[:match.start()] + statement + text[end:]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    fault, path = sys.argv[1], sys.argv[2]
    design = netlist.Netlist(path)
    with open(path) as handle:
        text = handle.read()

    if fault == "reset_cut":
        driver, _ = scan_shift.source(design, design.net("pd_valid"))
        if driver is None or driver[0] == "port" or driver[1] not in ("Q", "QN"):
            netlist.fail("break: pd_valid is not driven by a register through buffers")
        flop = driver[0]
        text = reconnect(text, design, flop, "D", design.cells[flop][1][driver[1]])
        print("%s: D of %s now takes its own %s" % (fault, flop, driver[1]))
    elif fault in ("chain_skip", "scan_enable", "chain_mix"):
        chains, _, _, problems = scan_shift.trace(design)
        if problems:
            netlist.fail("break: the netlist to break must trace cleanly: %s" % problems[0])
        if fault == "chain_skip":
            members = chains[3]["members"]
            middle = len(members) // 2
            skipped, flop = members[middle - 1], members[middle]
            text = reconnect(text, design, flop, "SI", design.cells[skipped][1]["SI"])
            print("%s: SI of %s now bypasses %s" % (fault, flop, skipped))
        elif fault == "scan_enable":
            flop = chains[5]["members"][len(chains[5]["members"]) // 2]
            text = reconnect(text, design, flop, "SE", "const:0")
            print("%s: SE of %s is tied low" % (fault, flop))
        else:
            compute, fabric = chains[2]["members"], chains[8]["members"]
            first, second = len(compute) // 2, len(fabric) // 2
            pairs = [(compute[first], fabric[second]), (fabric[second], compute[first])]
            inputs = {flop: design.cells[flop][1]["SI"] for pair in pairs for flop in pair}
            for flop, other in pairs:
                text = reconnect(text, design, flop, "SI", inputs[other])
            text = reconnect(text, design, compute[first + 1], "SI", design.cells[fabric[second]][1]["QN"])
            text = reconnect(text, design, fabric[second + 1], "SI", design.cells[compute[first]][1]["QN"])
            print("%s: %s and %s swap places in chains 2 and 8" % (fault, compute[first], fabric[second]))
    else:
        print(__doc__)
        sys.exit(2)

    directory = os.path.join(netlist.BUILD, "cases")
    os.makedirs(directory, exist_ok=True)
    target = os.path.join(directory, fault + ".v")
    with open(target, "w") as handle:
        handle.write(text)
    print(os.path.relpath(target, netlist.ROOT))


if __name__ == "__main__":
    main()
