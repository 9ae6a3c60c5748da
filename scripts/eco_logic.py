#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_logic.py  Next-state functions of two flat netlists, compared by
#               random simulation, for a functional ECO
# ----------------------------------------------------------------------------
# Every register's data input is simulated on the same random patterns in
# both netlists: ports, register outputs (by register name) and macro
# outputs are the free inputs, scan_en and test_mode are held low, and each
# cell computes its Liberty function. A register whose data input differs
# between the netlists is a changed register. The comparison is a fast
# screen that finds the change; the equivalence check proves the result.
#
#   eco_logic.py diff OLD.v NEW.v                  registers whose next state differs
#   eco_logic.py find LAYOUT.v NEW.v REG..         nets of LAYOUT.v that carry the
#                                                  new data input of each REG, or its
#                                                  complement
#   eco_logic.py check ECO.v NEW.v                 exit 1 unless every register's
#                                                  next state matches
import glob
import gzip
import os
import random
import re
import sys

WORDS = 128                # 64-bit words of random patterns (8,192 patterns)
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en", "test_mode")

# ============================================================================
# Liberty
# ============================================================================
def liberty_files():
    base = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(os.path.join(base, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        sys.exit("eco_logic: no cell Liberty under %s" % base)
    return files

def read_functions():
    """Cell name -> {output pin: Python expression over its input pins}"""
    functions = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", block).group(1)
            pins = {}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if found:
                    pins[pin] = found.group(1)
            functions[name] = pins
    return functions

def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s&|^~()]", expression):
        raise ValueError("unread Liberty function: %s" % function)
    # Liberty allows juxtaposition for AND; this kit writes every operator
    if re.search(r"\w\s+\w", expression.replace("~", "")):
        raise ValueError("unread Liberty function: %s" % function)
    return expression

# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            raise ValueError("%s: one flat module expected, found %d" % (path, len(modules)))
        self.name, body = modules[0]
        self.inputs = set()
        for width, names in re.findall(r"\binput\s+(\[[^\]]*\])?\s*([^;]*);", body):
            self.inputs.update(self._bits(width, names))
        self.cells = {}
        self.assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
            kind, name, connections = match.groups()
            if kind in ("input", "output", "wire", "inout", "assign", "module", "reg"):
                continue
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
            self.cells[name.lstrip("\\")] = (kind, pins)

    @staticmethod
    def _bits(width, names):
        result = []
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if width:
                high, low = [int(v) for v in re.findall(r"-?\d+", width)]
                step = 1 if high >= low else -1
                result += ["%s[%d]" % (name, i) for i in range(low, high + step, step)]
            else:
                result.append(name)
        return result

def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")

def is_register(kind):
    return kind.startswith(("DFF", "SDF", "ASYNC_DFF"))

def register_name(name):
    return re.sub(r"\$_.*$", "", name)

class Simulator:
    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.driver = {}
        self.registers = {}
        for name, (kind, pins) in netlist.cells.items():
            outputs = self.output_pins(kind, pins)
            for pin in outputs:
                self.driver[normal(pins[pin])] = (name, pin)
            if is_register(kind):
                self.registers[register_name(name)] = name
        self.alias = {normal(a): normal(b) for a, b in netlist.assigns}
        self.values = {}

    def output_pins(self, kind, pins):
        if is_register(kind):
            return [p for p in ("Q", "QN") if p in pins]
        if kind in self.functions:
            return [p for p in pins if p in self.functions[kind]]
        return [p for p in pins if p in ("Q", "QN", "Y", "GCLK", "CON", "SN", "H", "L")
                or kind.startswith(("mcr_slice", "fakeram"))
                and re.match(r"(rd_|out|scan_out|.*_ready|copy|mbist_|stat|.*_o$)", p)]

    def free(self, key):
        state = random.Random("%s/%s" % (self.seed, key))
        return state.getrandbits(WIDTH)

    def value(self, net):
        net = normal(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self._try(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    raise RuntimeError("combinational loop near %s" % current)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def _try(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net in self.alias:
            source = self.alias[net]
            if source in self.values:
                return self.values[source], []
            return None, [source]
        if net not in self.driver:
            base = re.sub(r"\[\d+\]$", "", net)
            if net in HELD_LOW or base in HELD_LOW:
                return 0, []
            return self.free("port/" + net), []
        name, pin = self.driver[net]
        kind, pins = self.netlist.cells[name]
        if is_register(kind):
            state = self.free("reg/" + register_name(name))
            return (state if pin == "Q" else ~state & MASK), []
        if kind not in self.functions or pin not in self.functions[kind]:
            return self.free("macro/%s/%s" % (name, pin)), []
        expression = to_python(self.functions[kind][pin])
        names = set(re.findall(r"\b[A-Za-z_]\w*\b", expression))
        if not names <= set(pins):
            # a latch or clock gate: its output is a state of its own
            return self.free("state/%s/%s" % (name, pin)), []
        missing = [normal(pins[p]) for p in names if normal(pins[p]) not in self.values]
        if missing:
            return None, missing
        scope = {p: self.values[normal(pins[p])] for p in names}
        return eval(expression, {}, scope) & MASK, []

    def next_state(self, register):
        """Data input of a register in functional mode"""
        kind, pins = self.netlist.cells[self.registers[register]]
        return self.value(pins["D"])

    def all_nets(self):
        nets = set()
        for kind, pins in self.netlist.cells.values():
            nets.update(normal(n) for n in pins.values() if n)
        return nets

def load(path, functions):
    return Simulator(Netlist(path), functions)

# ============================================================================
# Commands
# ============================================================================
def diff(old, new):
    changed = []
    missing = sorted(set(old.registers) ^ set(new.registers))
    for register in sorted(set(old.registers) & set(new.registers)):
        if old.next_state(register) != new.next_state(register):
            changed.append(register)
    return changed, missing

def main(argv):
    if len(argv) < 3 or argv[0] not in ("diff", "find", "check"):
        sys.exit(__doc__ if __doc__ else "usage: eco_logic.py diff|find|check ...")
    functions = read_functions()
    first, second = load(argv[1], functions), load(argv[2], functions)
    if argv[0] in ("diff", "check"):
        changed, missing = diff(first, second)
        print("registers compared: %d" % len(set(first.registers) & set(second.registers)))
        for register in missing:
            print("register in one netlist only: %s" % register)
        for register in changed:
            print("next state differs: %s" % register)
        print("changed registers: %d" % len(changed))
        if argv[0] == "check":
            return 1 if changed or missing else 0
        return 0
    # find: nets of the layout that carry each register's new data input
    wanted = {}
    for register in argv[3:]:
        value = second.next_state(register)
        wanted[value] = "%s (new next state)" % register
        wanted[~value & MASK] = "%s (complement of the new next state)" % register
    for register in argv[3:]:
        # the register's own true output, which no cell may drive yet
        value = first.free("reg/" + register)
        wanted[value] = "%s (true output)" % register
    found = 0
    for net in sorted(first.all_nets()):
        value = first.value(net)
        if value in wanted:
            print("net %s carries %s" % (net, wanted[value]))
            found += 1
    print("nets found: %d" % found)
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
