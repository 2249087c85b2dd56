#!/usr/bin/env python3
"""Scan chain trace and shift simulation of the stitched netlist.

usage: tests/netlist/scan_shift.py [NETLIST.v | DATABASE.odb], from the repository root
(default: the latest of build/flow/3_3_place and 3_2_stitch, as .v or else .odb)
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 9
CHAIN_CLOCK = ["clk"] * 8 + ["hclk"]
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta(\[\d+\])?(\$.*)?$")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def netlist_path():
    if len(sys.argv) > 1:
        path = sys.argv[1]
        if not os.path.exists(path):
            netlist.fail("SCAN FAIL: %s does not exist" % path)
    else:
        flow = os.path.join(netlist.ROOT, "build", "flow")
        candidates = [os.path.join(flow, stage + suffix) for stage in ("3_3_place", "3_2_stitch") for suffix in (".v", ".odb")]
        found = [path for path in candidates if os.path.exists(path)]
        if not found:
            netlist.fail("SCAN FAIL: no stitched netlist or database in build/flow")
        path = found[0]
    if not path.endswith(".odb"):
        return path

    # a database is written out as verilog in the build folder
    os.makedirs(netlist.BUILD, exist_ok=True)
    target = os.path.join(netlist.BUILD, os.path.basename(path)[:-4] + ".v")
    if os.path.exists(target):
        os.remove(target)
    script = os.path.join(netlist.BUILD, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(path), target))
    log = os.path.join(netlist.BUILD, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(target):
        netlist.fail("SCAN FAIL: openroad could not write the netlist of %s, see %s" % (path, log))
    print("netlist written from %s" % os.path.relpath(path, netlist.ROOT))
    return target


def source(design, net):
    """Walk back from a net through buffers and inverters to the pin or port that drives it."""
    inversions = 0
    while True:
        if net is None:
            return None, inversions
        if net.startswith("const:"):
            return ("constant", net[-1]), inversions
        driver = design.drivers.get(net)
        if driver is None:
            return None, inversions
        cell, pin = driver
        if cell in ("port", "constant"):
            return driver, inversions
        master = design.master(cell)
        if BUFFER.match(master) and pin == "Y":
            inversions += 1 if INVERTER.match(master) else 0
            net = design.cells[cell][1]["A"]
            continue
        return driver, inversions


def clock_of(design, flop):
    net = design.cells[flop][1].get("CLK")
    while net is not None:
        driver, _ = source(design, net)
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "constant":
            return "a constant"
        if cell == "port":
            return pin
        if design.master(cell).startswith("ICG") and pin == "GCLK":
            net = design.cells[cell][1].get("CLK")
            continue
        return "%s of %s" % (pin, cell)
    return "unconnected"


def describe(driver):
    if driver is None:
        return "nothing"
    cell, pin = driver
    if cell == "constant":
        return "a constant %s" % pin
    return pin if cell == "port" else "%s of %s" % (pin, cell)


def trace(design):
    problems = []
    masters = {name: master for name, (master, _) in design.cells.items()}
    flops = sorted(name for name, master in masters.items() if master.startswith("SDF"))
    plain = sorted(name for name, master in masters.items() if re.match(r"^(DFF|DHL|DLL)", master))
    if plain:
        problems.append("%s (%s) is not a scan flop (%d in all)" % (plain[0], masters[plain[0]], len(plain)))
    if not flops:
        problems.append("the netlist holds no scan flops")

    # scan enable of every flop
    wrong = []
    for flop in flops:
        driver, inversions = source(design, design.cells[flop][1].get("SE"))
        if driver != ("port", "scan_en") or inversions % 2:
            wrong.append("SE of %s comes from %s" % (flop, describe(driver)))
    if wrong:
        problems.append("%s (%d in all)" % (wrong[0], len(wrong)))

    # each scan input or scan_out comes from one flop output or one scan_in port
    successors = {}
    links = {}
    for flop in flops:
        driver, inversions = source(design, design.cells[flop][1].get("SI"))
        links[flop] = inversions
        successors.setdefault(driver, []).append(flop)
    for index in range(CHAINS):
        port = "scan_out[%d]" % index
        driver, inversions = source(design, design.net(port))
        links[port] = inversions
        successors.setdefault(driver, []).append(port)

    chains = []
    on_chain = set()
    for index in range(CHAINS):
        stage = ("port", "scan_in[%d]" % index)
        members = []
        invert = 0
        clocks = set()
        while True:
            following = successors.get(stage, [])
            if len(following) != 1:
                problems.append("chain %d: %s drives %s" % (index, describe(stage),
                                "no scan input" if not following else "%d scan inputs" % len(following)))
                break
            target = following[0]
            invert += links[target]
            if target.startswith("scan_out["):
                if target != "scan_out[%d]" % index:
                    problems.append("chain %d ends at %s" % (index, target))
                break
            if target in on_chain:
                problems.append("chain %d loops back to %s" % (index, target))
                break
            on_chain.add(target)
            members.append(target)
            output = "QN" if "QN" in design.cells[target][1] else "Q"
            invert += 1 if output == "QN" else 0
            clocks.add(clock_of(design, target))
            stage = (target, output)
        chains.append({"members": members, "invert": invert % 2, "clocks": clocks})

        if len(clocks) > 1:
            problems.append("chain %d mixes clocks: %s" % (index, ", ".join(sorted(clocks))))
        elif clocks and clocks != {CHAIN_CLOCK[index]}:
            problems.append("chain %d is clocked by %s, not %s" % (index, clocks.pop(), CHAIN_CLOCK[index]))
        if members and SYNC_FIRST_STAGE.search(members[-1]):
            problems.append("chain %d ends on the synchroniser first stage %s" % (index, members[-1]))

    # full scan, and synchroniser first stages found by name
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        problems.append("%s is on no chain (%d in all)" % (missing[0], len(missing)))
    first_stages = [flop for flop in flops if SYNC_FIRST_STAGE.search(flop)]
    if flops and not first_stages:
        problems.append("no synchroniser first stage (meta) is found, so the chain ends can't be judged")
    return chains, flops, first_stages, problems


def main():
    path = netlist_path()
    design = netlist.Netlist(path)
    if design.unknown_masters:
        netlist.fail("SCAN FAIL: no model for %s" % ", ".join(sorted(design.unknown_masters)))
    chains, flops, first_stages, problems = trace(design)

    print("%d scan flops, %d synchroniser first stages" % (len(flops), len(first_stages)))
    print("chain  clock  length  inverted  last flop")
    for index, chain in enumerate(chains):
        clocks = ",".join(sorted(chain["clocks"])) or "-"
        last = chain["members"][-1] if chain["members"] else "-"
        print("%5d  %-5s  %6d  %-8s  %s" % (index, clocks, len(chain["members"]), "yes" if chain["invert"] else "no", last))
    for problem in problems:
        print("FAIL", problem)

    arguments = []
    for index, chain in enumerate(chains):
        domain = 1 if CHAIN_CLOCK[index] == "hclk" else 0
        arguments += ["+length%d=%d" % (index, len(chain["members"])), "+invert%d=%d" % (index, chain["invert"]),
                      "+domain%d=%d" % (index, domain)]
    sources = [os.path.join(netlist.ROOT, "tests", "netlist", "scan_shift_tb.sv"), path]
    sources += netlist.cell_models()
    sources += [os.path.join(netlist.ROOT, model) for model in netlist.MACRO_MODELS]
    image = netlist.build("scan_shift", sources, "scan_shift_tb")
    if image is None:
        netlist.fail("SCAN FAIL: the netlist does not compile in Icarus")

    # the run with both clocks and the runs with one clock each go side by side
    outputs = netlist.simulate(image, [arguments, arguments + ["+alone"]])
    print("".join(outputs), end="")
    if not all("SCAN SIMULATION PASS" in output for output in outputs):
        problems.append("the shift simulation does not match the traced chains")

    if problems:
        print("SCAN FAIL: %s" % problems[0])
        sys.exit(1)
    print("SCAN PASS: %d chains, %d flops, lengths %s" % (
        CHAINS, len(flops), " ".join(str(len(chain["members"])) for chain in chains)))


if __name__ == "__main__":
    main()
