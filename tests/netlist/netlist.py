import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "netcheck")
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/sim/fakeram7_64x28.sv", "rtl/sim/fakeram7_128x64.sv", "rtl/sim/fakeram_256x64.sv"]
FLAVOURS = ["R", "L", "SL"]


def cell_models():
    """The kit ships models of the RVT cells only, so LVT and SLVT twins are renamed copies in the build folder.

    The kit's flops switch their outputs with no delay. Behind a clock tree the edge reaches a flop on a deeper
    branch some delta cycles later, so data launched by a flop on a shallower branch would race through it. The
    copies give every flop output a clock-to-output delay of 10 ps, as any real flop has.
    """
    directory = os.path.join(BUILD, "cells")
    os.makedirs(directory, exist_ok=True)
    files = []
    for flavour in FLAVOURS:
        for name in KIT_MODELS:
            source = os.path.join(STDCELL, name)
            if "_SEQ_" not in name and flavour == "R":
                files.append(source)
                continue
            target = os.path.join(directory, name.replace(".v", "_%s.v" % flavour))
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            text = re.sub(r"\bbuf \((QN?, int_fwire_IQN?)\);", r"buf #0.01 (\1);", text)
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def output_pins():
    """Output pins of every cell and macro, read from their models."""
    outputs = {}
    sources = [os.path.join(STDCELL, name) for name in KIT_MODELS] + [os.path.join(ROOT, m) for m in MACRO_MODELS]
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.S | re.M):
            body = match.group(2)
            pins = set()
            for declaration in re.findall(r"\boutput\b\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;)]+)", body):
                for name in declaration.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins.add(name)
            base = match.group(1)
            for flavour in FLAVOURS:
                outputs[re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_" + flavour, base)] = pins
    return outputs


def build(name, sources, top):
    """Compiles with Icarus and returns the image, or None after printing the errors."""
    os.makedirs(BUILD, exist_ok=True)
    image = os.path.join(BUILD, name + ".vvp")
    log = os.path.join(BUILD, name + ".build.log")
    with open(log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", image] + list(sources),
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line for line in handle if "error" in line.lower()]
        print("".join(errors[:10]), end="")
        return None
    return image


def simulate(image, runs):
    """Runs the image once for each list of plusargs, at most two at a time, and returns their outputs."""
    outputs = []
    for start in range(0, len(runs), 2):
        processes = [subprocess.Popen(["vvp", "-n", image] + list(arguments), stdout=subprocess.PIPE,
                                      stderr=subprocess.STDOUT, text=True) for arguments in runs[start:start + 2]]
        outputs += [process.communicate()[0] for process in processes]
    with open(image[:-4] + ".log", "w") as handle:
        handle.write("".join(outputs))
    return outputs


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def literal_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xz" else format(int(digit, 16), "0%db" % step)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const:" + bit for bit in bits]


class Netlist:
    """One flat module: ports, cells with their pin nets, and the driver and loads of every net."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self._parse(tokens)
        self._connect()

    def _parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)

    def _range(self, tokens, index):
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            return range(min(high, low), max(high, low) + 1), close + 1
        return None, index

    def _statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            bits, index = self._range(tokens, 1)
            for name in tokens[index:]:
                if name == ",":
                    continue
                self.widths[name] = bits
                if keyword != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = keyword
        elif keyword == "assign":
            equal = tokens.index("=")
            left = self._expression(tokens[1:equal])
            right = self._expression(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
        elif len(tokens) > 2 and tokens[2] == "(":
            master, name = tokens[0], tokens[1]
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth, start = 0, index + 2
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    nets = self._expression(tokens[start + 1:end])
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(reversed(nets)):
                            pins["%s[%d]" % (pin, offset)] = net
                    index = end + 1
                else:
                    index += 1
            self.cells[name] = (master, pins)

    def bits(self, name):
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        return ["%s[%d]" % (name, bit) for bit in reversed(bits)]

    def _expression(self, tokens):
        """Bits of a connection, most significant first."""
        tokens = [token for token in tokens if token not in ("{", "}")]
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
            elif "'" in token:
                result += literal_bits(token)
                index += 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                inside = tokens[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    result += ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
                else:
                    result.append("%s[%s]" % (token, inside[0]))
                index = close + 1
            else:
                result += self.bits(token)
                index += 1
        return result

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def _connect(self):
        outputs = output_pins()
        self.drivers = {}
        self.loads = {}
        self.unknown_masters = set()
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            if master not in outputs:
                self.unknown_masters.add(master)
            driving = outputs.get(master, set())
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin.split("[")[0] in driving:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]


def fail(message):
    print(message)
    sys.exit(1)
