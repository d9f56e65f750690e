#!/usr/bin/env python3
"""Edits that bring a routed netlist to a revised synthesis for the state elements of one scope.

A state element of the scope whose input cones read other leaves in the revised synthesis than in the routed
netlist, or that the routed netlist lacks, takes its cones from the revised synthesis, copied cell by cell onto the
routed netlist's nets (flow/b0_reference.py gives the terms). A revised net whose function of a few leaves equals that
of a net of the scope's old logic, by truth table, is taken from the routed netlist and not copied. An output port whose cone reads other leaves is fed
through its port buffer from a copy of the revised cone. The clock, reset, scan data and scan enable pins of a kept
element stay as they are routed, and a new element takes its clock and reset nets from an element of the scope
that shares them in the revised synthesis. Logic of the routed netlist that then drives nothing is removed,
together with the antenna diodes on its nets. The edits are written as commands for flow/cone_eco.tcl.

The script proves nothing: the equivalence proof of the final netlist against the RTL does.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from b0_reference import OUTPUT_PINS, TIE_CELL, Netlist  # noqa: E402

KEPT_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}
DIODE = re.compile(r"__diode_")
STATEMENT = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+ |[^\s(){}]+)\s*\)")


SUPPORT_LIMIT = 14                   # leaves of a net whose truth table an old net must match
CHANGE_LIMIT = 20                    # leaves of an input cone whose truth table tells an unchanged element
RANDOM_PATTERNS = 4096               # random patterns that tell a changed element with a wider cone


def fail(text):
    sys.exit(f"cone-eco: {text}")


def read_functions(path):
    """The Boolean function of every output pin of the library's cells, as compiled Python expressions."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and re.fullmatch(r"[\w\s()!&|^]+", match.group(1)):
            functions[cell][pin] = compile(match.group(1).replace("!", "~"), f"{cell}/{pin}", "eval")
    if not functions:
        fail(f"{path} gives no cell functions")
    return functions


def read_routed(path):
    """A netlist that the layout tool wrote: one instance a statement, one net a pin."""
    netlist = Netlist.__new__(Netlist)
    netlist.path = path
    text = open(path).read()
    start = text.find(");")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path} has no module header or no endmodule")
    netlist.head = text[:start + 2]
    netlist.instances = {}
    netlist.order = []
    ports = {}
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            name = name.strip()
            if direction != "wire":
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        match = STATEMENT.match(statement + (" " if statement.endswith("\\") else ""))
        if not match:
            fail(f"{path}: cannot read {statement[:100]!r}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                pins[pin] = Netlist.bits(" ".join(net.split()), name)
            else:
                pins[pin] = [net if net.startswith("\\") else net.strip()]
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: cannot read the pins of {name}: {body[:100]!r}")
        netlist.instances[name] = (master, pins)
        netlist.order.append(name)
    if not ports:
        fail(f"{path} declares no ports")
    netlist.ports = ports
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for index, net in enumerate(bits):
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = (name, pin, index)
                else:
                    netlist.loads[net].append((name, pin, index))
    return netlist


def functional_pins(netlist, name):
    return [pin for pin in netlist.instances[name][1] if pin not in OUTPUT_PINS and pin not in KEPT_PINS]


def tcl_word(text):
    return "{" + text.strip().lstrip("\\") + "}"


def support(netlist, net, memo):
    """The leaves that a net depends on, or None where a cell on the way has no known function."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if netlist.ports.get(current) == "input":
            memo[current] = frozenset([("port", current)])
            stack.pop()
            continue
        if current not in netlist.driver:
            memo[current] = None
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            memo[current] = frozenset() if leaf[0] == "tie" else frozenset([leaf])
            stack.pop()
            continue
        inputs = netlist.input_nets(netlist.driver[current][0])
        missing = [other for other in inputs if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        parts = [memo[other] for other in inputs]
        memo[current] = None if any(part is None for part in parts) else frozenset().union(*parts)
    return memo[net]


def variable_word(position, count):
    """Bit p of the word is bit `position` of p, for the 2**count patterns p."""
    if position < 3:
        block = bytes([(0xAA, 0xCC, 0xF0)[position]])
    else:
        block = bytes(1 << (position - 3)) + b"\xff" * (1 << (position - 3))
    size = max(1, (1 << count) // 8)
    return int.from_bytes((block * (size // len(block) + 1))[:size], "little") & ((1 << (1 << count)) - 1)


def truth_table(netlist, functions, net, leaves, values=None):
    """The net's truth table over the given leaves in their order, or over the words given for them, or None where
    a cell has no known function."""
    if values is None:
        values = {leaf: variable_word(position, len(leaves)) for position, leaf in enumerate(leaves)}
        mask = (1 << (1 << len(leaves))) - 1
    else:
        mask = (1 << RANDOM_PATTERNS) - 1
    memo = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if netlist.ports.get(current) == "input":
            memo[current] = values[("port", current)]
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            memo[current] = (mask if leaf[1] == "HI" else 0) if leaf[0] == "tie" else values[leaf]
            stack.pop()
            continue
        name, pin, index = netlist.driver[current]
        master, pins = netlist.instances[name]
        function = functions.get(master, {}).get(pin)
        if function is None:
            return None
        inputs = {p: bits[0] for p, bits in pins.items() if p not in OUTPUT_PINS and len(bits) == 1}
        missing = [other for other in inputs.values() if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        try:
            memo[current] = eval(function, {}, {p: memo[other] for p, other in inputs.items()}) & mask
        except NameError:
            return None
    return memo[net]


def function_key(netlist, functions, net, supports):
    """The net's exact function as its support and truth table, or None for a large or unknown support."""
    leaves = support(netlist, net, supports)
    if not leaves or len(leaves) > SUPPORT_LIMIT:
        return None
    order = sorted(leaves, key=repr)
    table = truth_table(netlist, functions, net, order)
    return None if table is None else (tuple(order), table)


def net_changed(routed, revised, functions, old_net, new_net):
    """Whether a routed net and a revised one compute other functions of their leaves: exactly for cones of up to
    CHANGE_LIMIT leaves, and by RANDOM_PATTERNS random patterns for wider ones, which can miss a change."""
    old_leaves, new_leaves = support(routed, old_net, {}), support(revised, new_net, {})
    if old_leaves is None or new_leaves is None or old_leaves != new_leaves:
        return True
    order = sorted(new_leaves, key=repr)
    if len(order) <= CHANGE_LIMIT:
        values = None
    else:
        words = random.Random(len(order))
        values = {leaf: words.getrandbits(RANDOM_PATTERNS) for leaf in order}
    old_table = truth_table(routed, functions, old_net, order, values)
    new_table = truth_table(revised, functions, new_net, order, values)
    return old_table is None or new_table is None or old_table != new_table


def function_changed(routed, revised, functions, routed_name, revised_name):
    """Whether any input cone of an element computes another function in the revised netlist."""
    return any(net_changed(routed, revised, functions, routed.instances[routed_name][1][pin][0],
                           revised.instances[revised_name][1][pin][0])
               for pin in functional_pins(revised, revised_name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="the routed netlist, as the layout tool writes it")
    parser.add_argument("--revised", required=True, help="a synthesized netlist of the revised RTL")
    parser.add_argument("--scope", required=True, action="append", help="state element names that may change")
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="edit commands for flow/cone_eco.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    args = parser.parse_args()
    functions = read_functions(args.liberty)

    routed = read_routed(args.routed)
    revised = Netlist(args.revised)
    for port, direction in revised.ports.items():
        if routed.ports.get(port) != direction:
            fail(f"port {port} is not an {direction} of the routed netlist")

    def states(netlist):
        found = {}
        for name in netlist.order:
            if netlist.is_state(name):
                found[netlist.key(name)] = name
        return found

    routed_states, revised_states = states(routed), states(revised)
    in_scope = {key for key in revised_states if any(fnmatch.fnmatchcase(key, p) for p in args.scope)}
    missing = sorted(key for key in routed_states if any(fnmatch.fnmatchcase(key, p) for p in args.scope)
                     and key not in revised_states)
    if missing:
        fail(f"the revised synthesis has no element for {len(missing)} of the routed scope, such as {missing[0]}")

    # CHANGED ELEMENTS AND PORTS
    routed_memo, revised_memo = {}, {}

    def leaves(netlist, memo, name):
        return netlist.cone_leaves([net for pin in functional_pins(netlist, name)
                                    for net in netlist.instances[name][1][pin]], memo)

    changed = {}
    for key in sorted(in_scope):
        if key not in routed_states:
            changed[key] = "new"
        elif leaves(routed, routed_memo, routed_states[key]) != leaves(revised, revised_memo, revised_states[key]):
            changed[key] = "leaves"
        elif function_changed(routed, revised, functions, routed_states[key], revised_states[key]):
            changed[key] = "function"
    outside = [key for key in revised_states if key not in in_scope and key in routed_states
               and leaves(routed, routed_memo, routed_states[key]) != leaves(revised, revised_memo,
                                                                            revised_states[key])]
    # Two syntheses may build an unchanged register's logic from other leaves (a tie for a constant input, say).
    # Such registers outside the scope keep their routed logic, and the equivalence proof judges them.

    # An output port of the routed netlist is driven through its port buffer, whose input is the logic's net.
    port_logic = {}
    changed_ports = []
    # Only ports that the scope drives are compared: the scan outputs, say, read the chains once routed.
    for port, direction in revised.ports.items():
        if direction != "output":
            continue
        if not any(leaf[0] == "state" and leaf[1] in in_scope for leaf in revised.cone_leaves([port], revised_memo)):
            continue
        net = port
        if net in routed.driver:
            name = routed.driver[net][0]
            master = routed.instances[name][0]
            if re.search(r"__buf_\d+$", master) and name.startswith("output"):
                net = routed.instances[name][1]["A"][0]
                port_logic[port] = (name, net)
        if routed.cone_leaves([net], routed_memo) != revised.cone_leaves([port], revised_memo) or \
                net_changed(routed, revised, functions, net, port):
            if port not in port_logic:
                fail(f"output port {port} reads other leaves and has no port buffer")
            changed_ports.append(port)

    # LEAF MAP
    # An input port's logic hangs on its port buffer, whose output the copies take too, or on the buffer tree behind.
    # The port's own buffer is its one load besides antenna diodes and antenna loads (cells with no output wired),
    # whatever its name.
    port_input = {}
    for port, direction in routed.ports.items():
        loads = [name for name, pin, index in routed.loads.get(port, [])
                 if not DIODE.search(routed.instances[name][0]) and OUTPUT_PINS & set(routed.instances[name][1])]
        if direction == "input" and len(loads) == 1 and re.search(r"__buf_\d+$", routed.instances[loads[0]][0]):
            port_input[port] = routed.instances[loads[0]][1]["X"][0]
    # Where the port's buffer tree already carries it into the scope, the copies take the deepest net of the tree
    # that fed the scope's old logic, so that no new load hangs on the port's long wires.
    def reaches_scope(cell):
        seen = set()
        stack = [cell]
        while stack and len(seen) < 5000:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for pin, bits in routed.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in bits:
                    for load, _, _ in routed.loads.get(net, []):
                        if not routed.is_state(load):
                            stack.append(load)
                        elif routed.key(load) in in_scope:
                            return True
        return False

    for port, start in sorted(port_input.items()):
        depth = {start: 0}
        stack = [start]
        best = (0, start)
        while stack:
            net = stack.pop()
            for name, pin, index in routed.loads.get(net, []):
                master, pins = routed.instances[name]
                if pin == "A" and re.search(r"__buf_\d+$", master) and "X" in pins:
                    if pins["X"][0] not in depth:
                        depth[pins["X"][0]] = depth[net] + 1
                        stack.append(pins["X"][0])
                elif (routed.is_state(name) and routed.key(name) in in_scope) or \
                        (not routed.is_state(name) and reaches_scope(name)):
                    best = max(best, (depth[net], net))
        port_input[port] = best[1]

    routed_output = {}
    for net, (name, pin, index) in routed.driver.items():
        if routed.is_state(name):
            routed_output[(routed.key(name), pin, index)] = net

    # REUSE
    # A net of the revised cones whose function of at most SUPPORT_LIMIT leaves equals that of a net of the old logic
    # of the scope, truth table for truth table, is taken from the routed netlist, so that logic which the revision
    # leaves alone keeps its gates and wires. Random simulation words were tried first and matched nets that differ
    # only on a rare address.
    old_logic = set()
    stack = [net for key in sorted(k for k in in_scope if k in routed_states)
             for pin in functional_pins(routed, routed_states[key]) for net in routed.instances[routed_states[key]][1][pin]]
    stack += [net for port, (name, net) in port_logic.items()]
    while stack:
        net = stack.pop()
        if net in old_logic or net not in routed.driver or routed.leaf(net) is not None:
            continue
        old_logic.add(net)
        stack.extend(routed.input_nets(routed.driver[net][0]))
    # Of nets with one function, the one deepest in cells from the leaves is taken, so that hold and repeater buffers
    # that the layout put ahead of the old loads stay in the path.
    depth = {}
    for net in sorted(old_logic):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            inputs = [other for other in routed.input_nets(routed.driver[current][0]) if other in old_logic]
            missing = [other for other in inputs if other not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[current] = 1 + max((depth[other] for other in inputs), default=0)
            stack.pop()
    routed_supports, revised_supports = {}, {}
    reuse = {}
    for net in sorted(old_logic, key=lambda net: (-depth[net], net)):
        key = function_key(routed, functions, net, routed_supports)
        if key is not None:
            reuse.setdefault(key, net)
    revised_keys = {}

    def reusable(net):
        if net not in revised_keys:
            revised_keys[net] = function_key(revised, functions, net, revised_supports)
        return reuse.get(revised_keys[net]) if revised_keys[net] is not None else None

    commands = []
    new_cells = []
    copied = {}
    ties = {}
    reused = set()

    def new_name(text, kind):
        return args.prefix + kind + "_" + re.sub(r"\W", "_", text.strip().lstrip("\\"))

    def mapped(net):
        leaf = revised.leaf(net)
        if leaf is None:
            old = reusable(net)
            if old is not None:
                reused.add(old)
                return old
            copy_cone(revised.driver[net][0])
            return new_name(net, "net")
        if leaf[0] == "port":
            if net not in port_input:
                fail(f"input port {net} has no buffer of its own for the copies to take")
            return port_input[net]
        if leaf[0] == "tie":
            if leaf[1] not in ties:
                if not ties:
                    commands.append(f"eco_cell {tcl_word(args.prefix + 'tie')} sky130_fd_sc_hd__conb_1")
                    new_cells.append(args.prefix + "tie")
                ties[leaf[1]] = f"{args.prefix}tie_{leaf[1]}"
                commands.append(f"eco_connect {tcl_word(args.prefix + 'tie')} {leaf[1]} {tcl_word(ties[leaf[1]])}")
            return ties[leaf[1]]
        _, key, pin, index = leaf
        if key in changed and changed[key] == "new":
            return new_name(net, "net")
        if (key, pin, index) not in routed_output:
            fail(f"the routed {key} has no output {pin}[{index}]")
        return routed_output[(key, pin, index)]

    def copy_cone(name):
        stack = [name]
        while stack:
            current = stack.pop()
            if current in copied:
                continue
            master, pins = revised.instances[current]
            pending = [revised.driver[net][0] for pin, bits in pins.items() if pin not in OUTPUT_PINS for net in bits
                       if revised.leaf(net) is None and reusable(net) is None and revised.driver[net][0] not in copied]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            cell = new_name(current, "cell")
            copied[current] = cell
            commands.append(f"eco_cell {tcl_word(cell)} {master}")
            new_cells.append(cell)
            for pin, bits in pins.items():
                net = new_name(bits[0], "net") if pin in OUTPUT_PINS else mapped(bits[0])
                commands.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}")

    # EDITS
    detached = []
    new_flops = []
    for key in sorted(changed):
        name = revised_states[key]
        master, pins = revised.instances[name]
        if changed[key] == "new":
            cell = name.strip().lstrip("\\")
            commands.append(f"eco_flop {tcl_word(cell)} {master}")
            new_flops.append(cell)
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    commands.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(new_name(bits[0], 'net'))}")
                elif pin in KEPT_PINS:
                    # A kept element that shares the pin's net in the revised synthesis gives its routed net.
                    siblings = sorted((revised.key(other[0]) not in in_scope, revised.key(other[0]))
                                      for other in revised.loads[bits[0]]
                                      if other[1] == pin and revised.key(other[0]) in routed_states)
                    sibling = (revised_states[siblings[0][1]], pin, 0) if siblings else None
                    if sibling is None:
                        fail(f"no kept element shares {pin} of the new {key}")
                    routed_pins = routed.instances[routed_states[revised.key(sibling[0])]][1]
                    commands.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(routed_pins[pin][0])}")
                else:
                    commands.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(mapped(bits[0]))}")
            continue
        target = routed_states[key]
        routed_pins = routed.instances[target][1]
        for pin in functional_pins(revised, name):
            if pin not in routed_pins:
                fail(f"the routed {key} has no pin {pin}")
            net = mapped(pins[pin][0])
            if net == routed_pins[pin][0]:
                continue
            detached.append(routed_pins[pin][0])
            commands.append(f"eco_connect {tcl_word(target)} {pin} {tcl_word(net)}")
    for port in changed_ports:
        buffer, net = port_logic[port]
        detached.append(net)
        commands.append(f"eco_connect {tcl_word(buffer)} A {tcl_word(mapped(port))}")

    # SWEEP
    # Loads are counted after the edits, the copies' too; a diode is no load. Only logic that fed a detached pin can
    # become free.
    loads = defaultdict(int)
    for name, (master, pins) in routed.instances.items():
        if DIODE.search(master):
            continue
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for net in bits:
                    loads[net] += 1
    for net in detached:
        loads[net] -= 1
    for command in commands:
        words = command.split(" ", 3)
        if words[0] == "eco_connect" and words[2] not in OUTPUT_PINS:
            loads[words[3].strip("{}")] += 1
    swept = set()
    queue = [routed.driver[net][0] for net in detached if loads[net] == 0 and net in routed.driver]
    while queue:
        name = queue.pop()
        master, pins = routed.instances[name]
        if name in swept or routed.is_state(name) or TIE_CELL.search(master) or \
                name.startswith(("spare_", "input", "output")):
            continue
        outputs = [net for pin, bits in pins.items() if pin in OUTPUT_PINS for net in bits]
        if any(loads[net] > 0 or net in routed.ports for net in outputs):
            continue
        swept.add(name)
        for net in routed.input_nets(name):
            loads[net] -= 1
            if loads[net] == 0 and net in routed.driver:
                queue.append(routed.driver[net][0])
    swept_nets = {net for name in swept for pin, bits in routed.instances[name][1].items() if pin in OUTPUT_PINS
                  for net in bits}
    diodes = sorted(name for name, (master, pins) in routed.instances.items()
                    if DIODE.search(master) and any(net in swept_nets for bits in pins.values() for net in bits))
    for name in sorted(swept) + diodes:
        commands.append(f"eco_remove {tcl_word(name)}")

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/cone_eco.py from {Path(args.routed).name} and {Path(args.revised).name}; "
                  "do not edit.\n")
        out.write("\n".join(commands) + "\n")
    by_reason = defaultdict(list)
    for key, reason in changed.items():
        by_reason[reason].append(key)
    with open(args.report, "w") as report:
        report.write(f"cone ECO from {args.routed} to {args.revised}, scope {' '.join(args.scope)}\n")
        report.write(f"state elements in scope: routed {sum(1 for k in routed_states if k in in_scope)}, "
                     f"revised {len(in_scope)}\n")
        for reason, text in (("new", "new"), ("leaves", "with other leaves"),
                             ("function", "with the same leaves and another function")):
            report.write(f"elements {text}: {len(by_reason[reason])}\n")
            for key in sorted(by_reason[reason]):
                report.write(f"  {key}\n")
        report.write(f"elements outside the scope with other leaves, kept: {len(outside)}\n")
        for key in sorted(outside):
            report.write(f"  {key}\n")
        report.write(f"output ports with other leaves: {len(changed_ports)} {' '.join(changed_ports)}\n")
        report.write(f"old logic nets: {len(old_logic)}, taken for revised nets of the same function: {len(reused)}\n")
        report.write(f"logic cells copied: {len(copied)}\n")
        report.write(f"routed cells removed: {len(swept)}, antenna diodes removed {len(diodes)}\n")
    print(f"cone-eco: {len(by_reason['leaves'])} elements with other leaves, {len(by_reason['function'])} with another "
          f"function, {len(by_reason['new'])} new, "
          f"{len(changed_ports)} ports, {len(copied)} cells copied, {len(swept)} removed; {args.out}")


if __name__ == "__main__":
    main()
