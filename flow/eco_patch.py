#!/usr/bin/env python3
"""Functional ECO patch: what a routed database needs to match a new netlist.

No tool here computes a functional patch, so this script does it by random
simulation. Both netlists, the database's (write_verilog of the signed-off
final database) and the resynthesised one, are simulated on the same random
state: every register, input port and macro output gets the same random bit
vector in both, by name. A net's signature is its value over all patterns.

A register input, clock-gate enable, macro input or output port whose
signature differs between the two, or that only the new netlist has, is
changed. Its new logic is taken from the new netlist, gate by gate backwards
from the changed pin, and each net on the way is looked up in the database by
its signature first: where the database already has that function, its net
is used and the walk stops. What remains is copied as new cells. Gates of the
database that drive nothing afterwards are removed.

A signature match rests on random patterns, with bias blocks so that wide
decodes are exercised; a net whose signature has fewer than MIN_MINORITY
ones or zeros is never matched and its gate is copied instead. The patched
database is then compared with the new netlist by the sign-off equivalence
check, which decides.

Writes a Tcl file of eco_* calls, which flow/halt_eco.tcl defines, and a
summary. Usage: eco_patch.py DATABASE.v NEW.v LIBERTY_DIR OUT.tcl SUMMARY.txt
"""
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

WORDS = 4096
MASK = (1 << WORDS) - 1
MIN_MINORITY = 24
HELD = {"scan_en": 0}          # functional mode


# LIBERTY FUNCTIONS
def read_liberty(folder):
    """Output pin functions of every standard cell, from the slow corner files."""
    cells = {}
    files = sorted(glob.glob(folder + "/asap7sc7p5t_*_SS_*.lib*"))
    if not files:
        raise SystemExit(f"eco_patch: no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', chunk, re.S):
                body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin values."""
    tokens = re.findall(r"\w+|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({t})" for t in terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({t})" for t in terms)

    source = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed Liberty function: {text}")
    return eval(f"lambda v, M: {source}")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs = [], []
        self.cells = {}            # name -> (master, {pin: net})
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output"):
                for name in declared(statement):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
            elif keyword in ("wire", "inout", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                lefts, rights = expand(left), expand(right)
                if len(lefts) != len(rights):
                    raise SystemExit(f"eco_patch: {path}: assign widths differ: {statement}")
                for a, b in zip(lefts, rights):
                    self.alias[a] = b
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"eco_patch: {path}: unparsed statement: {statement[:120]}")
                master, name, ports = match.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
                    nets = expand(pin.group(2))
                    if len(nets) == 1:
                        pins[pin.group(1)] = nets[0]
                    elif nets:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin.group(1)}[{index}]"] = net
                self.cells[clean(name)] = (master, pins)
        self.resolve_aliases()

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = root(net)
        self.port_net = {name: root(name) for name in self.inputs + self.outputs}


def split_statements(body):
    statements, current, escaped = [], [], False
    for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    return statements


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def declared(statement):
    match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    names = [clean(n) for n in match.group(4).split(",")]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{n}[{i}]" for n in names for i in range(low, high + step, step)]


def expand(expression):
    """Bits of a connection, most significant first: a net, a bit or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", inner):
            bits += expand(part)
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    return [clean(expression)]


# SIMULATION
def random_word(key):
    """The same random vector for the same name in both netlists, in bias blocks."""
    seed = hashlib.sha256(key.encode()).digest()
    stream = b""
    counter = 0
    while len(stream) < WORDS // 8 * 4:
        stream += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    quarter = WORDS // 8
    parts = [int.from_bytes(stream[i * quarter:(i + 1) * quarter], "little") for i in range(4)]
    half = WORDS // 2
    low = (1 << half) - 1
    uniform = parts[0] & low                      # first half: one in two
    sparse = (parts[1] & parts[2] & parts[3]) >> half << half   # second half: one in eight
    word = uniform | sparse
    # The last quarter is inverted: seven in eight.
    quarter_bits = WORDS // 4
    top = ((1 << quarter_bits) - 1) << (WORDS - quarter_bits)
    return word ^ top


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_latch(master):
    return re.match(r"(DLL|DHL)", master) is not None


def is_gate(master):
    return re.match(r"ICG", master) is not None


class Simulation:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}                  # net -> (cell, pin)
        self.loads = {}                   # net -> [(cell, pin)]
        functions = {}
        for name, (master, pins) in netlist.cells.items():
            library = liberty.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = library.get(base, (None, None))[0] if library else None
                if library is None:
                    direction = "output" if self.macro_output(pin) else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.leaf_key = {"1'b0": ("const", False), "1'b1": ("const", True)}   # leaf net -> (shared name, inverted)
        for name in netlist.inputs:
            net = netlist.port_net[name]
            if name in HELD and HELD[name] == 0:
                self.value[net] = 0
                self.leaf_key[net] = ("const", False)
            else:
                self.value[net] = random_word("port:" + name)
                self.leaf_key[net] = ("port:" + name, False)
        # Leaves: registers, latches, macros, clock gates, ties.
        pending = {}
        for name, (master, pins) in netlist.cells.items():
            library = liberty.get(master)
            if library is None:
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        self.value[net] = random_word(f"macro:{name}/{pin}")
                        self.leaf_key[net] = (f"macro:{name}/{pin}", False)
                continue
            if is_flop(master):
                state = random_word("register:" + name)
                for pin, net in pins.items():
                    if pin == "QN":
                        self.value[net] = MASK ^ state
                        self.leaf_key[net] = ("register:" + name, True)
                    elif pin == "Q":
                        self.value[net] = state
                        self.leaf_key[net] = ("register:" + name, False)
                continue
            if is_latch(master) or is_gate(master):
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        self.value[net] = random_word(f"leaf:{name}/{pin}")
                        self.leaf_key[net] = (f"leaf:{name}/{pin}", False)
                continue
            if master.startswith("TIEHI"):
                self.value[pins["H"]] = MASK
                self.leaf_key[pins["H"]] = ("const", True)
                continue
            if master.startswith("TIELO"):
                self.value[pins["L"]] = 0
                self.leaf_key[pins["L"]] = ("const", False)
                continue
            outputs = [(pin, library[pin][1]) for pin in pins if library.get(pin, (None,))[0] == "output"]
            if not outputs:
                continue
            for pin, function in outputs:
                if function is None:
                    raise SystemExit(f"eco_patch: {master} pin {pin} has no function")
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                pending[pins[pin]] = (name, functions[key], {p: n for p, n in pins.items() if p != pin})
        self.gates = pending
        self.leaves = dict(self.value)
        self.evaluate()

    def macro_output(self, pin):
        return pin.split("[")[0] in ("rd_out",)

    def evaluate(self, overrides=None):
        """Every gate's output from the leaves; an overridden net is a leaf."""
        self.value = dict(self.leaves)
        self.value.update(overrides or {})
        order, state = [], {}
        for start in self.gates:
            if start in self.value or state.get(start) == 2:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in self.value or state.get(net) == 2:
                    continue
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"eco_patch: {self.netlist.path}: combinational loop at {net}")
                state[net] = 1
                stack.append((net, True))
                for input_net in self.gates[net][2].values():
                    if input_net in self.gates and input_net not in self.value and state.get(input_net) != 2:
                        stack.append((input_net, False))
        for net in order:
            name, function, inputs = self.gates[net]
            values = {}
            for pin, input_net in inputs.items():
                if input_net not in self.value:
                    raise SystemExit(f"eco_patch: {self.netlist.path}: {name}/{pin} reads {input_net}, which nothing drives")
                values[pin] = self.value[input_net]
            self.value[net] = function(values, MASK) & MASK

    def endpoints(self):
        """Register inputs, clock-gate enables, macro inputs and output ports."""
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            if is_flop(master):
                points[f"{name}/D"] = pins.get("D")
            elif is_gate(master):
                points[f"{name}/ENA"] = pins.get("ENA")
            elif master.startswith("fakeram"):
                for pin, net in pins.items():
                    if self.driver.get(net) != (name, pin) and pin != "clk":
                        points[f"{name}/{pin}"] = net
        for name in self.netlist.outputs:
            points[name] = self.netlist.port_net[name]
        return points


def pair_unnamed_registers(old, new):
    """Registers that synthesis left without a register name (a recoded state
    machine's) are numbered with the other cells of their module, so their
    numbers shift when the module changes. Within a module they keep their
    order, and are paired by it; the signatures then show a wrong pair as a
    changed register input."""
    def unnamed(netlist):
        groups = {}
        for name, (master, pins) in netlist.cells.items():
            match = re.match(r"(.*)\._(\d+)_$", name)
            if match and is_flop(master):
                groups.setdefault(match.group(1), []).append((int(match.group(2)), name))
        return {module: [n for _, n in sorted(items)] for module, items in groups.items()}
    old_groups, new_groups = unnamed(old), unnamed(new)
    renamed = {}
    for module, names in new_groups.items():
        partners = old_groups.get(module, [])
        if len(partners) != len(names):
            raise SystemExit(f"eco_patch: {module} has {len(partners)} unnamed registers in the database "
                             f"and {len(names)} in the new netlist")
        for new_name, old_name in zip(names, partners):
            if new_name != old_name:
                renamed[new_name] = old_name
    # A gate of the new netlist that has a paired register's name is renamed
    # too; only copies take new netlist gate names, with a prefix.
    taken = set(renamed.values()) & (set(new.cells) - set(renamed))
    for name in taken:
        if is_flop(new.cells[name][0]):
            raise SystemExit(f"eco_patch: paired register name {name} is a register of the new netlist")
        renamed[name] = name + "_renamed"
    new.cells = {renamed.get(name, name): item for name, item in new.cells.items()}
    return renamed


def informative(word):
    ones = bin(word).count("1")
    return min(ones, WORDS - ones) >= MIN_MINORITY


# FORMAL CHECK OF SIGNATURE MATCHES
# Equal signatures only suggest equal functions: in r09 two database nets
# matched read-multiplexer nets of the new netlist on all 4,096 patterns and
# differed when the register address was 0x0002 or 0x0008, so the patched
# read data differed from the new netlist there. Each match is therefore
# proved by ABC (`sat` on a miter of the two cones, over the leaves that both
# netlists share by name); a match that is not proved is dropped and its gate
# copied, and the patch is made again.
ABC = "yosys-abc"


def truth_rows(function, pins):
    """Rows (bit i = pin i) on which a gate's output is 1."""
    rows = 1 << len(pins)
    mask = (1 << rows) - 1
    values = {}
    for i, pin in enumerate(pins):
        values[pin] = sum(1 << r for r in range(rows) if (r >> i) & 1)
    out = function(values, mask) & mask
    return [r for r in range(rows) if (out >> r) & 1]


class Miter:
    """Two cones, one from each netlist, as BLIF over shared leaves."""

    def __init__(self):
        self.inputs = {}
        self.lines = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"g{self.count}"

    def leaf(self, key, inverted):
        if key == "const":
            name = self.fresh()
            self.lines.append(f".names {name}" + ("\n1" if inverted else ""))
            return name
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        if not inverted:
            return self.inputs[key]
        name = self.fresh()
        self.lines.append(f".names {self.inputs[key]} {name}\n0 1")
        return name

    def cone(self, sim, root):
        signal = {}
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in signal:
                continue
            if net in sim.leaf_key:
                signal[net] = self.leaf(*sim.leaf_key[net])
                continue
            if net not in sim.gates:
                raise SystemExit(f"eco_patch: {net} is neither a leaf nor a gate output")
            _, function, inputs = sim.gates[net]
            if not expanded:
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in signal)
                continue
            pins = sorted(inputs)
            name = self.fresh()
            rows = truth_rows(function, pins)
            self.lines.append(".names " + " ".join([signal[inputs[p]] for p in pins] + [name]))
            for r in rows:
                self.lines.append("".join("1" if (r >> i) & 1 else "0" for i in range(len(pins))) + " 1")
            signal[net] = name
        return signal[root]

    def proved_equal(self, path, new_root, old_root):
        self.lines.append(f".names {new_root} {old_root} m\n10 1\n01 1")
        with open(path, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(self.inputs.values()) + "\n.outputs m\n")
            handle.write("\n".join(self.lines) + "\n.end\n")
        result = subprocess.run([ABC, "-c", f"read_blif {path}; strash; sat"],
                                capture_output=True, text=True, timeout=600)
        if "UNSATISFIABLE" in result.stdout:
            return True
        if "SATISFIABLE" in result.stdout:
            return False
        raise SystemExit(f"eco_patch: ABC gave no verdict on {path}: {result.stdout[-300:]} {result.stderr[-300:]}")


def refuted_matches(old, new, matches, folder):
    """The database nets of the matches that ABC does not prove equal."""
    refuted = []
    for index, (new_net, old_net) in enumerate(sorted(matches)):
        miter = Miter()
        new_root = miter.cone(new, new_net)
        old_root = miter.cone(old, old_net)
        if not miter.proved_equal(f"{folder}/match{index}.blif", new_root, old_root):
            refuted.append((new_net, old_net))
    return refuted


def tcl_word(text):
    return "{" + text + "}"


def main():
    database_path, new_path, liberty_dir, out_path, summary_path = sys.argv[1:6]
    liberty = read_liberty(liberty_dir)
    old_netlist, new_netlist = Netlist(database_path), Netlist(new_path)
    paired = pair_unnamed_registers(old_netlist, new_netlist)
    old = Simulation(old_netlist, liberty)
    new = Simulation(new_netlist, liberty)

    # NAMED NETS
    # A net that keeps its name in both netlists (a wire between modules, such
    # as the accept decision that every lane reads) and whose function changed
    # is rectified where it is: its loads move to the new logic, so that the
    # unchanged gates behind it stay. Its new value is then taken for the
    # database, and only what still differs is patched at its pins.
    rectified = {}
    for net in sorted(new.value):
        if net.startswith("1'b") or re.search(r"_\d+_$", net) or net not in old.value:
            continue
        if net in new.netlist.inputs or net in new.netlist.outputs:
            continue
        driver = new.driver.get(net)
        if driver is None or is_flop(new.netlist.cells[driver[0]][0]):
            continue
        if new.value[net] != old.value[net]:
            rectified[net] = new.value[net]
    if rectified:
        old.evaluate(rectified)

    old_points, new_points = old.endpoints(), new.endpoints()
    skipped = {p for p in new_points if p.startswith("scan_out")}
    changed = []
    for point, net in sorted(new_points.items()):
        if point in skipped:
            continue
        if point not in old_points:
            cell = point.split("/")[0]
            if cell not in new.netlist.cells or not is_flop(new.netlist.cells[cell][0]):
                raise SystemExit(f"eco_patch: {point} is new and not a register input")
            changed.append(point)
        elif new.value.get(net) != old.value.get(old_points[point]):
            changed.append(point)
    removed = sorted(p for p in old_points if p not in new_points and not p.startswith("scan_out")
                     and is_flop(old.netlist.cells[p.split("/")[0]][0]))
    if removed:
        raise SystemExit(f"eco_patch: registers of the database that the new netlist lacks: {removed[:10]}")

    # Database nets by signature; among equals, a net driven by a gate that is
    # not a buffer comes first, so that the patch taps a tree at its root.
    # Nets behind a rectified net carry its new value only through it, so they
    # may not feed its new logic: they are left out.
    outputs_of = {}
    for net, (cell, _, _) in old.gates.items():
        outputs_of.setdefault(cell, []).append(net)
    behind = set()
    stack = list(rectified)
    while stack:
        net = stack.pop()
        if net in behind:
            continue
        behind.add(net)
        for cell, pin in old.loads.get(net, []):
            stack.extend(outputs_of.get(cell, []))
    by_signature = {}
    for net, word in old.value.items():
        if net.startswith("1'b") or not informative(word) or net in behind:
            continue
        driver = old.driver.get(net)
        if driver is None:
            rank = 0 if net in old.netlist.inputs else 3
        else:
            master = old.netlist.cells[driver[0]][0]
            rank = 2 if master.startswith(("BUF", "HB")) else 1
        current = by_signature.get(word)
        if current is None or (rank, net) < current[0]:
            by_signature[word] = ((rank, net), net)

    def make_patch(banned):
        """The patch, with no signature match to a banned database net."""
        matches = []
        lines = ["# Generated by flow/eco_patch.py from", f"#   {database_path}", f"#   {new_path}"]
        new_cells, new_flops, mapped = [], [], {}
        counter = [0]

        def resolve(net):
            """The database net that carries the new netlist's net, made if needed."""
            if net in mapped:
                return mapped[net]
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"eco_patch: a constant reaches a changed pin directly ({net})")
            driver = new.driver.get(net)
            word = new.value[net]
            if driver is not None and is_flop(new.netlist.cells[driver[0]][0]):
                cell, pin = driver
                if cell in old.netlist.cells:
                    old_pins = old.netlist.cells[cell][1]
                    if pin not in old_pins:
                        raise SystemExit(f"eco_patch: register {cell} has no {pin} in the database")
                    mapped[net] = ("old", old_pins[pin])
                    return mapped[net]
            elif informative(word) and word in by_signature and by_signature[word][1] not in banned:
                mapped[net] = ("old", by_signature[word][1])
                matches.append((net, by_signature[word][1]))
                return mapped[net]
            elif driver is None:
                if net in new.netlist.inputs:
                    mapped[net] = ("old", old.netlist.port_net[net])
                    return mapped[net]
                raise SystemExit(f"eco_patch: {net} has no driver in the new netlist")
            # A new cell: a copy of the new netlist's gate or register.
            cell, pin = driver
            master, pins = new.netlist.cells[cell]
            counter[0] += 1
            instance = "eco_" + re.sub(r"[^\w.\[\]$]", "_", cell)
            made = f"eco_net_{counter[0]}"
            mapped[net] = ("new", made)
            lines.append(f"eco_net {tcl_word(made)}")
            if is_flop(master):
                new_flops.append(cell)
                lines.append(f"eco_flop {tcl_word(cell)} {master}")
                lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(made)}")
                clock = pins["CLK"]
                clock_leaf = next((c for c, (m, p) in new.netlist.cells.items()
                                   if is_flop(m) and p.get("CLK") == clock and c in old.netlist.cells), None)
                if clock_leaf is None:
                    raise SystemExit(f"eco_patch: no register of the database shares the clock of {cell}")
                lines.append(f"eco_clock_like {tcl_word(cell)} {tcl_word(clock_leaf)}")
                source = resolve(pins["D"])
                lines.append(f"eco_connect {tcl_word(cell)} D {tcl_word(source[1])}")
                return mapped[net]
            new_cells.append(instance)
            lines.append(f"eco_cell {tcl_word(instance)} {master}")
            lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(made)}")
            for input_pin, input_net in sorted(pins.items()):
                if input_pin == pin:
                    continue
                if input_net in ("1'b0", "1'b1"):
                    raise SystemExit(f"eco_patch: {cell}/{input_pin} is tied in the new netlist")
                source = resolve(input_net)
                lines.append(f"eco_connect {tcl_word(instance)} {input_pin} {tcl_word(source[1])}")
            return mapped[net]

        rewired = []
        moved_loads = []
        for net in sorted(rectified):
            # The net's own new value is in the database's signatures now; its
            # new logic is made from the new netlist's driver.
            source = resolve(net)
            for cell, pin in sorted(old.loads.get(net, [])):
                moved_loads.append((cell, pin, net))
                lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(source[1])}")
        for point in changed:
            cell, _, pin = point.partition("/")
            if not pin:
                raise SystemExit(f"eco_patch: output port {point} changed; the patch does not drive ports")
            source = resolve(new_points[point])
            if cell in old.netlist.cells:
                rewired.append(point)
                lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(source[1])}")
        return lines, new_cells, new_flops, mapped, matches, rewired, moved_loads

    banned, refuted_all = set(), []
    with tempfile.TemporaryDirectory() as folder:
        for attempt in range(1, 9):
            lines, new_cells, new_flops, mapped, matches, rewired, moved_loads = make_patch(banned)
            refuted = refuted_matches(old, new, matches, folder)
            print(f"eco_patch: attempt {attempt}, {len(matches)} signature matches, {len(refuted)} refuted by ABC")
            if not refuted:
                break
            refuted_all.extend(refuted)
            banned.update(old_net for _, old_net in refuted)
        else:
            raise SystemExit("eco_patch: signature matches still refuted after 8 attempts")

    # Database gates left without loads, and what then drives nothing.
    loads = {net: set(items) for net, items in old.loads.items()}
    for point in rewired:
        cell, _, pin = point.partition("/")
        net = old.netlist.cells[cell][1][pin]
        loads.get(net, set()).discard((cell, pin))
    for cell, pin, net in moved_loads:
        loads.get(net, set()).discard((cell, pin))
    for net, (kind, made) in mapped.items():
        pass
    used = {made for kind, made in mapped.values() if kind == "old"}
    dead = []
    queue = list(old.driver.items())
    removed_cells = set()
    changed_any = True
    outputs = set(old.netlist.port_net[name] for name in old.netlist.outputs)
    while changed_any:
        changed_any = False
        for net, (cell, pin) in list(old.driver.items()):
            if cell in removed_cells:
                continue
            master, pins = old.netlist.cells[cell]
            if master not in liberty or is_flop(master) or is_latch(master) or is_gate(master) \
                    or master.startswith(("TIE", "TAP", "FILL", "DECAP")):
                continue
            out_nets = [n for p, n in pins.items() if old.driver.get(n) == (cell, p)]
            if any(loads.get(n) or n in outputs or n in used for n in out_nets):
                continue
            removed_cells.add(cell)
            dead.append(cell)
            changed_any = True
            for p, n in pins.items():
                if old.driver.get(n) != (cell, p):
                    loads.get(n, set()).discard((cell, p))
    for cell in dead:
        lines.append(f"eco_remove {tcl_word(cell)}")

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(summary_path, "w") as handle:
        handle.write(f"# Generated by flow/eco_patch.py: {WORDS} random patterns, matches need {MIN_MINORITY} minority bits\n")
        handle.write(f"unnamed registers paired by order: {len(paired)}\n")
        for new_name, old_name in sorted(paired.items()):
            handle.write(f"  {new_name} as {old_name}\n")
        handle.write(f"signature matches proved by ABC: {len(matches)}; refuted and copied instead: {len(refuted_all)}\n")
        for new_net, old_net in refuted_all:
            handle.write(f"  {new_net} is not {old_net}\n")
        handle.write(f"named nets rectified: {len(rectified)}\n")
        for net in sorted(rectified):
            handle.write(f"  {net}, {len(old.loads.get(net, []))} loads moved\n")
        handle.write(f"changed pins: {len(changed)}\n")
        for point in changed:
            handle.write(f"  {point}\n")
        handle.write(f"new registers: {len(new_flops)}\n")
        for cell in new_flops:
            handle.write(f"  {cell}\n")
        handle.write(f"new gates: {len(new_cells)}\n")
        for cell in new_cells:
            handle.write(f"  {cell} {new.netlist.cells[cell[4:]][0] if cell[4:] in new.netlist.cells else ''}\n")
        handle.write(f"database gates removed: {len(dead)}\n")
        for cell in dead:
            handle.write(f"  {cell} {old.netlist.cells[cell][0]}\n")
    print(f"eco_patch: {len(rectified)} nets rectified, {len(changed)} changed pins, {len(new_flops)} new registers, "
          f"{len(new_cells)} new gates, {len(dead)} gates removed")


if __name__ == "__main__":
    main()
