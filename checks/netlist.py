# Flat netlist reader
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef"]


class CheckError(Exception):
    pass


def step(text):
    print(text, flush=True)


class Library:
    def __init__(self):
        self.cells = {}
        for name in LEFS:
            path = os.path.join(PLATFORM, "lef", name)
            if not os.path.isfile(path):
                raise CheckError(f"no LEF at {path}")
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"name": words[1], "class": "", "area": 0.0, "outputs": set(), "inputs": set()}
                    self.cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    cell["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell["name"]:
                        cell = None

    def get(self, master):
        if master not in self.cells:
            raise CheckError(f"cell {master} is in no LEF")
        return self.cells[master]


class Netlist:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise CheckError(f"no netlist at {path}")
        self.path = path
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.parse(path, top)
        self.index()

    def parse(self, path, top):
        with open(path) as source:
            text = source.read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and self.name(tokens[position + 1]) == top:
                found = True
                break
            position += 1
        if not found:
            raise CheckError(f"no module {top} in {path}")
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                return
            try:
                end = tokens.index(";", position)
            except ValueError:
                raise CheckError(f"unterminated statement near {' '.join(tokens[position:position + 6])}")
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.declare(statement, word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                continue
            elif word == "assign":
                equals = statement.index("=")
                left = self.nets(statement[1:equals])
                right = self.nets(statement[equals + 1:])
                if len(left) != len(right):
                    raise CheckError(f"unparsed assign near {' '.join(statement[:6])}")
                for a, b in zip(left, right):
                    self.alias[a] = b
            elif statement and re.match(r"[A-Za-z_\\]", word) and len(statement) > 2 and statement[2] == "(":
                self.instance(statement)
            else:
                raise CheckError(f"unparsed statement near {' '.join(statement[:6])}")
        raise CheckError(f"module {top} has no endmodule")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, statement, direction):
        words = statement[1:]
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            base = self.name(word)
            if width is None:
                self.ports[base] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{base}[{bit}]"] = direction

    def nets(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", token):
                result.append(token)
                position += 1
                continue
            net = self.name(token)
            if tokens[position + 1:position + 2] == ["["]:
                net = f"{net}[{tokens[position + 2]}]"
                position += 4
            else:
                position += 1
            result.append(net)
        return result

    def instance(self, statement):
        master = statement[0]
        name = self.name(statement[1])
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                nets = self.nets(statement[start:position])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            position += 1
        self.insts[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise CheckError(f"assign loop at {net}")
        return net

    def index(self):
        self.drivers = {}
        self.loads = {}
        self.library = Library()
        for name, (master, pins) in self.insts.items():
            cell = self.library.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                base = pin.split("[")[0]
                if base in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_net(self, port):
        return self.resolve(port)


def run(main):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(2)
