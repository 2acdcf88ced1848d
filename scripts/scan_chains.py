# ==========================================================================
# scan_chains.py  Scan chains traced through a written netlist
# ==========================================================================
# Usage: python3 scripts/scan_chains.py NETLIST CHAINS_OUT
# Follows each scan_in[k] through SI and QN, past buffers and inverters, to
# scan_out[k]. Writes one line per chain, "length inverts traced", for
# tb/scan_shift_tb.sv. Exit 0 when every chain is whole and balanced, 3 on a
# chain fault, 2 on a netlist line it cannot read.
import re
import sys

netlist, chains_out = sys.argv[1], sys.argv[2]
chain_count = 8

scan_flop = re.compile(r"^SDFH")
other_flop = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
buffer = re.compile(r"^(BUF|HB)")
inverter = re.compile(r"^INV")

# Escaped names end at white space and may hold any other character.
token = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|\S)")


def refuse(line, message):
    print(f"scan_chains: FAIL {netlist}:{line}: {message}")
    sys.exit(2)


# ==========================================================================
# Tokens with their line numbers
# ==========================================================================
with open(netlist) as file:
    text = file.read()
tokens = []
position = 0
line = 1
while True:
    match = token.match(text, position)
    if not match:
        if text[position:].strip():
            refuse(line, "unreadable text")
        break
    word = match.group(1)
    line += text.count("\n", position, match.start(1))
    if not word.startswith("//"):
        tokens.append((word, line))
    line += word.count("\n")
    position = match.end()
tokens.append(("", line))


# ==========================================================================
# Statements of one flat module
# ==========================================================================
class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at][0]

    def line(self):
        return self.tokens[self.at][1]

    def take(self, expected=None):
        word, line = self.tokens[self.at]
        if expected is not None and word != expected:
            refuse(line, f"expected '{expected}', found '{word}'")
        if word == "":
            refuse(line, "netlist ends early")
        self.at += 1
        return word

    def name(self):
        word = self.take()
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", word):
            refuse(self.tokens[self.at - 1][1], f"expected a name, found '{word}'")
        return word.lstrip("\\")

    def range(self):
        self.take("[")
        high = self.take()
        self.take(":")
        low = self.take()
        self.take("]")
        return int(high), int(low)

    # Net, bit of a bus, constant, or concatenation
    def expression(self):
        if self.peek() == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return parts
        if re.match(r"^\d+'", self.peek()):
            return self.take()
        net = self.name()
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if not bit.isdigit():
                refuse(self.line(), f"bit select '{bit}'")
            self.take("]")
            net = f"{net}[{bit}]"
        return net


reader = Reader(tokens)
ports = {}
cells = {}
aliases = []
reader.take("module")
top = reader.name()
reader.take("(")
while reader.peek() != ")":
    reader.name()
    if reader.peek() == ",":
        reader.take()
reader.take(")")
reader.take(";")

while reader.peek() != "endmodule":
    start = reader.line()
    word = reader.take()
    if word in ("input", "output", "inout", "wire"):
        bits = None
        if reader.peek() == "[":
            high, low = reader.range()
            bits = range(min(high, low), max(high, low) + 1)
        names = [reader.name()]
        while reader.peek() == ",":
            reader.take()
            names.append(reader.name())
        reader.take(";")
        if word != "wire":
            for name in names:
                for bit in bits if bits is not None else [None]:
                    ports[name if bit is None else f"{name}[{bit}]"] = word
    elif word == "assign":
        left = reader.expression()
        reader.take("=")
        right = reader.expression()
        reader.take(";")
        if isinstance(left, list) or isinstance(right, list):
            refuse(start, "assign of a concatenation")
        aliases.append((left, right))
    elif re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", word):
        master = word
        instance = reader.name()
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.name()
            reader.take("(")
            if reader.peek() != ")":
                pins[pin] = reader.expression()
            reader.take(")")
            if reader.peek() == ",":
                reader.take()
        reader.take(")")
        reader.take(";")
        if instance in cells:
            refuse(start, f"instance {instance} twice")
        cells[instance] = (master, pins)
    else:
        refuse(start, f"statement starts with '{word}'")
reader.take("endmodule")
if reader.peek() != "":
    refuse(reader.line(), "text after endmodule")


# ==========================================================================
# Nets joined by assign
# ==========================================================================
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    left_root, right_root = root(left), root(right)
    if left_root != right_root:
        parent[left_root] = right_root

loads = {}
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        if isinstance(net, str):
            loads.setdefault(root(net), []).append((instance, pin))
scan_outputs = {root(f"scan_out[{k}]"): k for k in range(chain_count) if f"scan_out[{k}]" in ports}


# Scan inputs and scan outputs one net reaches, past buffers and inverters
def reach(net):
    ends = []
    stack = [(root(net), 0)]
    seen = set()
    while stack:
        net, inverts = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            ends.append(("port", scan_outputs[net], inverts))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if scan_flop.match(master) and pin == "SI":
                ends.append(("flop", instance, inverts))
            elif (buffer.match(master) or inverter.match(master)) and pin == "A" and isinstance(pins.get("Y"), str):
                stack.append((root(pins["Y"]), inverts ^ bool(inverter.match(master))))
    return ends


# ==========================================================================
# Chains
# ==========================================================================
faults = []
flops = sorted(name for name, (master, pins) in cells.items() if scan_flop.match(master))
for name, (master, pins) in sorted(cells.items()):
    if other_flop.match(master) and not scan_flop.match(master):
        faults.append(f"{name} is a {master}, not a scan flop")

placed = {}
chains = []
for k in range(chain_count):
    problem = None
    length = 0
    inverts = 0
    if f"scan_in[{k}]" not in ports or f"scan_out[{k}]" not in ports:
        problem = f"scan_in[{k}] or scan_out[{k}] is not a port"
    net = f"scan_in[{k}]"
    where = net
    while problem is None:
        ends = reach(net)
        if len(ends) == 0:
            problem = f"open after flop {length}: {where} reaches no scan input and no scan output"
            break
        if len(ends) > 1:
            problem = f"forked after flop {length}: {where} reaches {len(ends)} scan inputs or outputs"
            break
        kind, end, path_inverts = ends[0]
        inverts ^= path_inverts
        if kind == "port":
            if end != k:
                problem = f"ends at scan_out[{end}] after flop {length}"
            break
        if end in placed:
            problem = f"flop {length + 1}, {end}, is also on chain {placed[end]}"
            break
        placed[end] = k
        length += 1
        inverts ^= 1
        where = end
        net = cells[end][1].get("QN")
        if not isinstance(net, str):
            problem = f"open after flop {length}: {end} QN is not connected"
    chains.append((length, inverts, problem))

# ==========================================================================
# Balance and cover
# ==========================================================================
whole = [length for length, inverts, problem in chains if problem is None]
if len(whole) == chain_count and max(whole) - min(whole) > 1:
    faults.append(f"chain lengths {min(whole)} to {max(whole)} differ by more than 1")
if len(placed) != len(flops):
    missing = [name for name in flops if name not in placed]
    faults.append(f"{len(missing)} of {len(flops)} scan flops on no chain, first {missing[0]}")

# A broken chain's length is unknown, so the bench shifts it as the shortest
# balanced length and shows what comes out.
fallback = len(flops) // chain_count
with open(chains_out, "w") as file:
    for length, inverts, problem in chains:
        if problem is None:
            file.write(f"{length} {inverts} 1\n")
        else:
            file.write(f"{fallback} {fallback % 2} 0\n")

for k, (length, inverts, problem) in enumerate(chains):
    state = "traced" if problem is None else f"FAIL {problem}"
    print(f"scan_chains: chain {k}, {length} flops, {'inverting' if inverts else 'non-inverting'}, {state}")
for fault in faults:
    print(f"scan_chains: FAIL {fault}")
print(f"scan_chains: {len(flops)} scan flops, {len(cells)} cells in {top}")
sys.exit(3 if faults or any(problem for length, inverts, problem in chains) else 0)
