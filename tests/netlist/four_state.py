#!/usr/bin/env python3
"""Four-state reset simulation of the synthesised netlist in Icarus.

usage: tests/netlist/four_state.py [NETLIST], from the repository root (default build/flow/1_synth.v)
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(netlist.ROOT, "build", "flow", "1_synth.v")
    if not os.path.exists(path):
        netlist.fail("FOUR-STATE FAIL: %s does not exist" % path)

    # cells that no model covers would be left unresolved
    design = netlist.Netlist(path)
    if design.unknown_masters:
        netlist.fail("FOUR-STATE FAIL: no model for %s" % ", ".join(sorted(design.unknown_masters)))

    sources = [os.path.join(netlist.ROOT, "tests", "netlist", "four_state_tb.sv"), path]
    sources += netlist.cell_models()
    sources += [os.path.join(netlist.ROOT, model) for model in netlist.MACRO_MODELS]
    image = netlist.build("four_state", sources, "four_state_tb")
    if image is None:
        netlist.fail("FOUR-STATE FAIL: the netlist does not compile in Icarus")

    output = netlist.simulate(image, [[]])[0]
    print(output, end="")
    if "FOUR-STATE PASS" not in output:
        if "FOUR-STATE FAIL" not in output:
            print("FOUR-STATE FAIL: the simulation ended without a verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
