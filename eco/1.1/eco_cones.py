#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_cones.py
# Changed logic cones of a functional ECO
# ----------------------------------------------------------------
"""Find the endpoints whose logic differs between a routed netlist and
a new synthesis netlist, and write the gates that the routed database
needs to take the new logic.

Both netlists are simulated on the same random values of every cone
leaf (ports, register outputs, macro outputs). Part of the patterns
are biased towards 0 or 1, so that wide compares of two fields are
true in some of them. An endpoint changes where the values differ, or
where the equivalence check of an earlier round found a difference
that the patterns miss (POINTS, one endpoint a line). A new net whose
values equal those of a net in the routed netlist, and that the SMT
solver proves equal to it, is taken from there, so that only the gates
that compute something new are copied. The equivalence check of the
patched netlist (OUT_DIR/patched.v), not this script, proves the
result.

Usage: eco_cones.py OLD.v NEW.v OUT_DIR POINTS LIB...
"""

import ast
import gzip
import re
import subprocess
import sys
import zlib

import numpy

WORDS = 64
TIMEOUT_MS = 5000
PREFIX = "eco_"


# ================================================================
# Liberty
# ================================================================

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b\s*[\(:]", body) is not None
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
            pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        # Tie cells carry no function in the kit's views
        for pin, (direction, function) in list(pins.items()):
            if direction == "output" and function is None and name.startswith(("TIEHI", "TIELO")):
                pins[pin] = (direction, "1" if name.startswith("TIEHI") else "0")
        cells[name] = {"sequential": sequential or name.startswith("ICG"), "pins": pins}


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    return re.sub(r"\b0\b", "ZEROS", expression)


# ================================================================
# Verilog
# ================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            words = tokens(handle.read())
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        position = words.index(";") + 1
        statement = []
        while position < len(words):
            word = words[position]
            position += 1
            if word == "endmodule":
                break
            statement.append(word)
            if word == ";":
                self.statement(statement)
                statement = []

    def statement(self, words):
        kind = words[0]
        if kind in ("input", "output", "wire"):
            names = [w for w in words[1:] if w not in (",", ";")]
            width = None
            if names and names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[close + 1:]
            bits = []
            for name in names:
                name = net_name(name)
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    bits += ["%s[%d]" % (name, i) for i in range(width[1], width[0] + step, step)]
                else:
                    bits.append(name)
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            return
        cell, name = words[0], net_name(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                position += 3
                nets = []
                if words[position] == "{":
                    position += 1
                    while words[position] != "}":
                        if words[position] != ",":
                            nets.append(net_name(words[position]))
                        position += 1
                    position += 1
                elif words[position] != ")":
                    nets.append(net_name(words[position]))
                    position += 1
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            else:
                position += 1
        self.instances[name] = (cell, pins)
        self.order.append(name)


# ================================================================
# Simulation
# ================================================================

def leaf_values(key):
    generator = numpy.random.default_rng(zlib.crc32(key.encode()))
    raw = generator.integers(0, 2**63, size=(6, WORDS), dtype=numpy.uint64) * numpy.uint64(2) \
        + generator.integers(0, 2, size=(6, WORDS), dtype=numpy.uint64)
    value = raw[0].copy()
    sparse8 = raw[1] & raw[2] & raw[3]
    sparse32 = sparse8 & raw[4] & raw[5]
    value[16:32] = sparse8[16:32]
    value[32:48] = ~sparse8[32:48]
    value[48:56] = sparse32[48:56]
    value[56:64] = ~sparse32[56:64]
    return value


class Model:
    """Values of every net of one netlist, cone leaves shared by key."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.leaf = {}
        for name in netlist.inputs:
            self.leaf[name] = "port:" + name
        for name in netlist.order:
            cell, pins = netlist.instances[name]
            library = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = library["pins"].get(pin, library["pins"].get(base, ("input", None)))[0] \
                    if library else "input"
                if direction == "output":
                    if library is None or library["sequential"] or library["pins"].get(pin, (0, None))[1] is None:
                        self.leaf[net] = "leaf:%s/%s" % (name, pin)
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = numpy.zeros(WORDS, numpy.uint64)
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = ~numpy.zeros(WORDS, numpy.uint64)
                stack.pop()
                continue
            if current in self.leaf:
                self.values[current] = leaf_values(self.leaf[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_values("undriven:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            library = self.cells[cell]
            missing = [pins[p] for p, (d, f) in library["pins"].items()
                       if d == "input" and p in pins and pins[p] not in self.values]
            if missing:
                stack += missing
                continue
            scope = {p: self.values[pins[p]] for p, (d, f) in library["pins"].items()
                     if d == "input" and p in pins}
            scope["ONES"] = ~numpy.zeros(WORDS, numpy.uint64)
            scope["ZEROS"] = numpy.zeros(WORDS, numpy.uint64)
            function = library["compiled"][pin]
            self.values[current] = eval(function, {}, scope)
            stack.pop()
        return self.values[net]


class Prover:
    """Equivalence of single nets by the SMT solver, on shared leaves."""

    def __init__(self, cells, models):
        self.cells = cells
        self.models = models
        self.defined = set()
        self.queries = 0
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       text=True, bufsize=1)
        self.send("(set-option :print-success false)")
        self.send("(set-option :timeout %d)" % TIMEOUT_MS)
        self.unknown = []

    def send(self, text):
        self.solver.stdin.write(text + "\n")

    def symbol(self, tag, net):
        model = self.models[tag]
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        if net in model.leaf or net not in model.driver:
            key = model.leaf.get(net, "undriven:%s:%s" % (tag, net))
            name = "|l:%s|" % key.replace("|", "/").replace("\\", "/")
            if name not in self.defined:
                self.defined.add(name)
                self.send("(declare-const %s Bool)" % name)
            return name
        return "|%s:%s|" % (tag, net.replace("|", "/").replace("\\", "/"))

    def define(self, tag, net):
        model = self.models[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(tag, current)
            if name in self.defined or not name.startswith("|%s:" % tag):
                stack.pop()
                continue
            instance, pin = model.driver[current]
            cell, pins = model.netlist.instances[instance]
            library = self.cells[cell]
            inputs = [p for p, (d, f) in library["pins"].items() if d == "input" and p in pins]
            missing = [pins[p] for p in inputs if self.symbol(tag, pins[p]) not in self.defined
                       and self.symbol(tag, pins[p]).startswith("|%s:" % tag)]
            if missing:
                stack += missing
                continue
            terms = {p: self.symbol(tag, pins[p]) for p in inputs}
            expression = smt(ast.parse(library["text"][pin], mode="eval").body, terms)
            self.send("(define-fun %s () Bool %s)" % (name, expression))
            self.defined.add(name)
            stack.pop()
        return self.symbol(tag, net)

    def equal(self, new_net, old_net):
        self.queries += 1
        left = self.define("new", new_net)
        right = self.define("old", old_net)
        self.send("(push)(assert (not (= %s %s)))(check-sat)(pop)" % (left, right))
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit("eco_cones: the solver answered %r" % answer)
        # An undecided query counts as a difference: the cone is then
        # copied whole, which the equivalence check still has to prove.
        if answer == "unknown":
            self.unknown.append((new_net, old_net))
        return answer == "unsat"


def smt(node, terms):
    if isinstance(node, ast.Name):
        return {"ONES": "true", "ZEROS": "false"}.get(node.id, terms.get(node.id))
    if isinstance(node, ast.UnaryOp):
        return "(not %s)" % smt(node.operand, terms)
    operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
    return "(%s %s %s)" % (operator, smt(node.left, terms), smt(node.right, terms))


def endpoints(model):
    """Endpoint key -> net: register and macro inputs, output ports."""
    result = {}
    for name, (cell, pins) in model.netlist.instances.items():
        library = model.cells.get(cell)
        if library is None or not (library["sequential"] or any(
                d == "output" and f is None for d, f in library["pins"].values())):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = library["pins"].get(pin, library["pins"].get(base, ("input", None)))[0]
            if direction == "input" and pin not in ("CLK", "SE", "SI", "clk"):
                result["%s/%s" % (name, pin)] = net
    for port in model.netlist.outputs:
        result["port:" + port] = port
    return result


# ================================================================
# Patch
# ================================================================

def db_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def write_patched(old_path, out_path, gates, rewired, dead):
    """The routed netlist with the patch, for the equivalence check."""
    with open(old_path) as handle:
        text = handle.read()
    instance = re.compile(r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    endpoints = {}
    for key, old_net, new_net in rewired:
        name, pin = key.split("/", 1)
        endpoints[name] = (pin, new_net)
    dead = set(dead)

    def edit(match):
        name = net_name(match.group(2))
        if name in dead:
            return ""
        if name in endpoints:
            pin, net = endpoints[name]
            body = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)" % re.escape(pin),
                          ".%s(%s)" % (pin, verilog_name(net)), match.group(3), count=1)
            return match.group(0).replace(match.group(3), body)
        return match.group(0)

    text = instance.sub(edit, text)

    # Wires ahead of the first instance, which may read them
    wires = "".join("  wire %s;\n" % verilog_name(output) for gate, cell, inputs, pin, output, source in gates)
    header = text.index(");", text.index("module ")) + 3
    text = text[:header] + wires + text[header:]
    lines = []
    for gate, cell, inputs, pin, output, source in gates:
        pins = [".%s(%s)" % (p, verilog_name(n)) for p, n in sorted(inputs.items())]
        pins.append(".%s(%s)" % (pin, verilog_name(output)))
        lines.append("  %s %s (%s);" % (cell, verilog_name(gate), ", ".join(pins)))
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(out_path, "w") as handle:
        handle.write(text)


def main():
    old_path, new_path, out_dir, points_path = sys.argv[1:5]
    with open(points_path) as handle:
        points = [line.strip() for line in handle if line.strip()]
    cells = {}
    for path in sys.argv[5:]:
        read_liberty(path, cells)
    for library in cells.values():
        library["text"] = {p: python_function(f) for p, (d, f) in library["pins"].items()
                           if d == "output" and f is not None}
        library["compiled"] = {p: compile(t, t, "eval") for p, t in library["text"].items()}

    old = Model(Netlist(old_path), cells)
    new = Model(Netlist(new_path), cells)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    # Old nets by their values, buffers' inputs first
    by_value = {}
    for net in list(old.driver) + list(old.leaf):
        by_value.setdefault(old.value(net).tobytes(), []).append(net)
    constant = {numpy.zeros(WORDS, numpy.uint64).tobytes(), (~numpy.zeros(WORDS, numpy.uint64)).tobytes()}

    old_leaf = {key: net for net, key in old.leaf.items()}
    prover = Prover(cells, {"old": old, "new": new})
    changed = []
    for key, net in sorted(new_ends.items()):
        # The scan outputs are tied off in synthesis and stitched later
        if key.startswith("port:scan_out"):
            continue
        if key not in old_ends:
            sys.exit("eco_cones: endpoint %s is not in the routed netlist" % key)
        if new.value(net).tobytes() != old.value(old_ends[key]).tobytes() or key in points:
            changed.append(key)
    for key in points:
        if key not in new_ends:
            sys.exit("eco_cones: point %s is no endpoint of the new netlist" % key)

    # New gates, from each changed endpoint back to known nets
    mapped = {}
    gates = []
    counter = [0]

    def take(net):
        if net in mapped:
            return mapped[net]
        signature = new.value(net).tobytes()
        if net in new.leaf:
            key = new.leaf[net]
            if key not in old_leaf:
                sys.exit("eco_cones: leaf %s is not in the routed netlist" % key)
            mapped[net] = old_leaf[key]
            return mapped[net]
        if signature not in constant:
            for candidate in by_value.get(signature, [])[:4]:
                if prover.equal(net, candidate):
                    mapped[net] = candidate
                    return candidate
        name, pin = new.driver[net]
        cell, pins = new.netlist.instances[name]
        counter[0] += 1
        gate = "%sg%d" % (PREFIX, counter[0])
        output = "%sn%d" % (PREFIX, counter[0])
        mapped[net] = output
        inputs = {}
        for p, (d, f) in cells[cell]["pins"].items():
            if d == "input" and p in pins:
                inputs[p] = take(pins[p])
        gates.append((gate, cell, inputs, pin, output, name))
        return output

    rewired = []
    for key in changed:
        rewired.append((key, old_ends[key], take(new_ends[key])))

    # Dead gates of the routed netlist
    loads = {net: len(items) for net, items in old.loads.items()}
    for gate, cell, inputs, pin, output, source in gates:
        for net in inputs.values():
            loads[net] = loads.get(net, 0) + 1
    for key, old_net, new_net in rewired:
        loads[new_net] = loads.get(new_net, 0) + 1
    dead = []
    pending = [old_net for key, old_net, new_net in rewired]
    for key, old_net, new_net in rewired:
        loads[old_net] -= 1
    outputs = set(old.netlist.outputs)
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net in outputs or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name in dead:
            continue
        cell, pins = old.netlist.instances[name]
        others = [n for p, n in pins.items()
                  if cells[cell]["pins"].get(p, ("input", None))[0] == "output" and n != net]
        if any(loads.get(n, 0) > 0 for n in others):
            continue
        dead.append(name)
        for p, n in pins.items():
            if cells[cell]["pins"].get(p, ("input", None))[0] == "input":
                loads[n] -= 1
                pending.append(n)

    # ================================================================
    # Outputs
    # ================================================================

    with open("%s/changed.txt" % out_dir, "w") as handle:
        for key, old_net, new_net in rewired:
            handle.write("%s %s -> %s\n" % (key, old_net, new_net))
    with open("%s/patch.tcl" % out_dir, "w") as handle:
        handle.write("# Written by scripts/eco_cones.py from %s and %s. Do not edit.\n\n" % (old_path, new_path))
        handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\nset eco_added {}\nset eco_removed {}\nset eco_nets {}\n\n")
        handle.write("# New nets and gates\n")
        for gate, cell, inputs, pin, output, source in gates:
            handle.write("odb::dbNet_create $block {%s}\n" % output)
        for gate, cell, inputs, pin, output, source in gates:
            handle.write("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]\n" % (cell, gate))
            handle.write("lappend eco_added $inst\n")
            handle.write("[$inst findITerm %s] connect [$block findNet {%s}]\n" % (pin, output))
            for p, net in sorted(inputs.items()):
                handle.write("[$inst findITerm %s] connect [$block findNet {%s}]\n" % (p, db_name(net)))
        handle.write("\n# Endpoints moved to the new logic\n")
        for key, old_net, new_net in rewired:
            if key.startswith("port:"):
                sys.exit("eco_cones: output port %s changes; not handled" % key)
            instance, pin = key.split("/", 1)
            handle.write("set term [[$block findInst {%s}] findITerm {%s}]\n" % (db_name(instance), pin))
            handle.write("lappend eco_nets [[$term getNet] getName] {%s}\n" % db_name(new_net))
            handle.write("$term disconnect\n")
            handle.write("$term connect [$block findNet {%s}]\n" % db_name(new_net))
        handle.write("\n# Gates that drive nothing any more\n")
        for name in dead:
            handle.write("lappend eco_removed {%s}\n" % db_name(name))
        handle.write("foreach name $eco_removed {\n")
        handle.write("    set inst [$block findInst $name]\n")
        handle.write("    foreach term [$inst getITerms] {\n")
        handle.write("        set net [$term getNet]\n")
        handle.write("        $term disconnect\n")
        handle.write("        if {$net eq \"NULL\" || [$net isSpecial]} {\n            continue\n        }\n")
        handle.write("        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n")
        handle.write("            odb::dbNet_destroy $net\n")
        handle.write("        } else {\n            lappend eco_nets [$net getName]\n        }\n")
        handle.write("    }\n    odb::dbInst_destroy $inst\n}\n")
    write_patched(old_path, "%s/patched.v" % out_dir, gates, rewired, dead)
    print("eco_cones: %d solver queries, %d undecided" % (prover.queries, len(prover.unknown)))
    for new_net, old_net in prover.unknown:
        print("  undecided: new %s against %s" % (new_net, old_net))
    print("eco_cones: %d endpoints changed, %d gates added, %d gates removed" % (len(rewired), len(gates), len(dead)))
    for key, old_net, new_net in rewired:
        print("  %s" % key)
    for gate, cell, inputs, pin, output, source in gates:
        print("  add %s %s (as %s)" % (gate, cell, source))
    for name in dead:
        print("  remove %s %s" % (name, old.netlist.instances[name][0]))


if __name__ == "__main__":
    main()
