#!/usr/bin/env python3
"""B0's reference netlist: A0's synthesized netlist with the logic that B0 changes taken from a synthesis of the B0 RTL.

Sign-off's equivalence check compares a revision's final netlist with its synthesized netlist. B0's final netlist is
A0's layout with an ECO, so every cone that B0 leaves alone still has A0's gates. A fresh synthesis of the B0 RTL
builds some of those cones (the gauge multipliers) with other gates, and the proof between the two is then left to
search alone. This script writes a reference that is A0's netlist wherever B0 changes nothing:

* A state element is a flip-flop, latch, clock gate or macro, named by its instance name up to any '$' suffix.
* The cone of a state element's input pins runs back through logic to state element outputs, input ports and tie
  cells (its leaves).
* A state element of B0 is replaced when A0 has no element of that name, when its cones' leaves differ from A0's,
  or when its name matches one of the --changed patterns, which name a change that keeps the leaves. A0's element of that name is removed, B0's element is
  written under A0's instance name onto A0's output nets, and its cones are copied from B0 with new names, leaf by
  leaf onto A0's nets.
* Output ports must have the same leaves in both netlists; the script stops otherwise, unless --replace-ports lets
  it copy a port's cone from B0 as well.
* Logic of A0 that then drives nothing is removed, repeatedly.

The register file ECO stage writes each revision's reference with the same script: there A0 is the synthesis of the
layout's base sources, B0 the synthesis of the revision's own RTL, and --scope keeps the replacement to the state
elements of the register file.

The script proves nothing. The reference is tied to the B0 RTL through the ECO netlist, which the project's
equivalence script proves equal to the B0 RTL and sign-off proves equal to the reference. The script stops with an
error on any line it cannot read.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}
STATE_CELL = re.compile(r"__(df|sdf|edf|sedf|dlx|dlr|dlclkp|sdlclkp)[a-z]*_\d+$|^sky130_sram_")
TIE_CELL = re.compile(r"__conb_")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($", re.M)
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
NET_TOKEN = re.compile(r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?")


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        first = INSTANCE.search(text)
        end = text.rfind("endmodule")
        if first is None or end < 0:
            sys.exit(f"b0-reference: {path} has no instance or no endmodule")
        self.head = text[:first.start()]
        self.instances = {}
        self.order = []
        body = text[first.start():end]
        blocks = body.split("\n  );\n")
        if blocks[-1].strip():
            sys.exit(f"b0-reference: {path} ends with text that is no instance: {blocks[-1][:80]!r}")
        for block in blocks[:-1]:
            lines = block.strip("\n").split("\n")
            match = INSTANCE.match(lines[0])
            if not match:
                sys.exit(f"b0-reference: {path}: cannot read {lines[0]!r}")
            master, name = match.group(1), match.group(2)
            pins = {}
            for line in lines[1:]:
                pin = PIN.match(line)
                if not pin:
                    sys.exit(f"b0-reference: {path}: cannot read pin line {line!r} of {name}")
                pins[pin.group(1)] = self.bits(pin.group(2), name)
            self.instances[name] = (master, pins)
            self.order.append(name)
        self.ports = self.read_ports()
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            sys.exit(f"b0-reference: {path}: net {net} has two drivers")
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))

    @staticmethod
    def bits(text, name):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                sys.exit(f"b0-reference: unreadable connection {text!r} of {name}")
            parts = [part.strip() for part in text[1:-1].split(",")]
        else:
            parts = [text]
        bits = []
        for part in parts:
            token = NET_TOKEN.fullmatch(part + " ") if part.startswith("\\") else NET_TOKEN.fullmatch(part)
            if not token:
                sys.exit(f"b0-reference: unreadable net {part!r} of {name}")
            bits.append(part.strip() + (" " if part.startswith("\\") else ""))
        return bits

    def read_ports(self):
        ports = {}
        for match in re.finditer(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\w+);", self.head, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
        if not ports:
            sys.exit(f"b0-reference: {self.path} declares no ports")
        return ports

    def key(self, name):
        return name.strip().lstrip("\\").split("$")[0]

    def is_state(self, name):
        return bool(STATE_CELL.search(self.instances[name][0]))

    def leaf(self, net):
        """The leaf that a net is, or None if logic drives it."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"b0-reference: {self.path}: net {net} has no driver")
        name, pin, index = self.driver[net]
        master = self.instances[name][0]
        if TIE_CELL.search(master):
            return ("tie", pin)
        if self.is_state(name):
            return ("state", self.key(name), pin, index)
        return None

    def cone_leaves(self, nets, memo):
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in memo:
                leaves |= memo[net]
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[net][0]
            for pin, bits in self.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(bits)
        return leaves

    def input_nets(self, name):
        return [net for pin, bits in self.instances[name][1].items() if pin not in OUTPUT_PINS for net in bits]


def state_map(netlist):
    states = {}
    for name in netlist.order:
        if netlist.is_state(name):
            key = netlist.key(name)
            if key in states:
                sys.exit(f"b0-reference: {netlist.path}: two state elements named {key}")
            states[key] = name
    return states


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", required=True, help="A0's synthesized netlist")
    parser.add_argument("--b0", required=True, help="a synthesized netlist of the B0 RTL")
    parser.add_argument("--changed", action="append", default=[], help="state element names that B0 changes")
    parser.add_argument("--scope", action="append", default=[],
                        help="state element names that may be replaced; others keep A0's logic")
    parser.add_argument("--replace-ports", action="store_true",
                        help="copy the cone of an output port that reads other leaves, rather than stop")
    parser.add_argument("--prefix", default="b0_", help="start of the copies' instance and net names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    a0, b0 = Netlist(args.a0), Netlist(args.b0)
    if a0.ports != b0.ports:
        sys.exit("b0-reference: the two netlists have different ports")
    a0_states, b0_states = state_map(a0), state_map(b0)

    removed = sorted(set(a0_states) - set(b0_states))
    if removed:
        sys.exit(f"b0-reference: B0 has no element for {len(removed)} of A0's, such as {removed[0]}")

    a0_memo, b0_memo = {}, {}
    reasons = {}
    for key, name in b0_states.items():
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.changed):
            reasons[key] = "named"
        elif args.scope and not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.scope):
            continue
        elif key not in a0_states:
            reasons[key] = "new"
        elif a0.cone_leaves(a0.input_nets(a0_states[key]), a0_memo) != \
                b0.cone_leaves(b0.input_nets(name), b0_memo):
            reasons[key] = "leaves"
    changed_ports = []
    for port, direction in b0.ports.items():
        if direction == "output" and a0.cone_leaves([port], a0_memo) != b0.cone_leaves([port], b0_memo):
            if not args.replace_ports:
                sys.exit(f"b0-reference: output port {port} reads other leaves in B0; --replace-ports copies its cone")
            changed_ports.append(port)

    # Leaves of B0 map onto A0's nets: ports by name, ties by pin, kept elements by their output pins and, for a
    # replaced element that A0 also has, onto A0's output nets, which the copy drives.
    a0_output = {}
    for net, (name, pin, index) in a0.driver.items():
        if a0.is_state(name):
            a0_output[(a0.key(name), pin, index)] = net
    a0_tie = {}
    for net, (name, pin, index) in a0.driver.items():
        if TIE_CELL.search(a0.instances[name][0]):
            a0_tie.setdefault(pin, net)

    copied = {}
    new_nets = []

    # Instances and nets share the module's names, so the copies take two prefixes. A0's netlist may be a reference
    # that this script wrote already, with copies of its own, so a second pass takes another --prefix.
    def copy_name(text, kind="net_"):
        return "\\" + args.prefix + kind + text.strip().lstrip("\\") + " "

    def mapped(net):
        leaf = b0.leaf(net)
        if leaf is None:
            copy_cone(b0.driver[net][0])
            new = copy_name(net)
            return new
        if leaf[0] == "port":
            return net
        if leaf[0] == "tie":
            if leaf[1] not in a0_tie:
                sys.exit(f"b0-reference: A0 has no tie cell output {leaf[1]}")
            return a0_tie[leaf[1]]
        _, key, pin, index = leaf
        if key in reasons and key not in a0_states:
            return copy_name(net)
        if (key, pin, index) not in a0_output:
            sys.exit(f"b0-reference: A0's {key} has no output {pin}[{index}]")
        return a0_output[(key, pin, index)]

    def copy_cone(name):
        stack = [name]
        while stack:
            current = stack.pop()
            if current in copied:
                continue
            master, pins = b0.instances[current]
            pending = [b0.driver[net][0] for pin, bits in pins.items() if pin not in OUTPUT_PINS for net in bits
                       if b0.leaf(net) is None and b0.driver[net][0] not in copied]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            new_pins = {}
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    new_pins[pin] = [copy_name(net) for net in bits]
                    new_nets.extend(new_pins[pin])
                else:
                    new_pins[pin] = [mapped(net) for net in bits]
            copied[current] = (copy_name(current, "cell_"), master, new_pins)

    replaced = {}
    for key in sorted(reasons):
        name = b0_states[key]
        master, pins = b0.instances[name]
        new_pins = {}
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                if key in a0_states:
                    a0_pins = a0.instances[a0_states[key]][1]
                    if pin not in a0_pins or len(a0_pins[pin]) != len(bits):
                        sys.exit(f"b0-reference: {key} has output {pin} in B0 but not in A0")
                    new_pins[pin] = list(a0_pins[pin])
                else:
                    new_pins[pin] = [copy_name(net) for net in bits]
                    new_nets.extend(new_pins[pin])
            else:
                new_pins[pin] = [mapped(net) for net in bits]
        out_name = a0_states[key] if key in a0_states else name
        replaced[key] = (out_name, master, new_pins)

    # A port whose cone is copied is driven by the copy. A0's net of that name is renamed, so that its other loads
    # keep A0's logic, and its driver is left to the sweep.
    for port in changed_ports:
        if b0.leaf(port) is not None:
            sys.exit(f"b0-reference: output port {port} is driven by a leaf in B0")
        copy = mapped(port)
        old = copy_name(port, "replaced_")
        new_nets.append(old)
        for name in a0.order:
            pins = a0.instances[name][1]
            for pin, bits in pins.items():
                if port in bits:
                    pins[pin] = [old if net == port else net for net in bits]
        new_nets.remove(copy)
        for cell, (new_name, cell_master, cell_pins) in copied.items():
            for cell_pin, bits in cell_pins.items():
                cell_pins[cell_pin] = [port if net == copy else net for net in bits]

    # What stays of A0: every instance but the replaced elements, then logic that drives nothing is swept.
    gone = {a0_states[key] for key in reasons if key in a0_states}
    kept = [name for name in a0.order if name not in gone]
    loads = defaultdict(int)

    def count(pins, sign):
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for net in bits:
                    loads[net] += sign

    for name in kept:
        count(a0.instances[name][1], 1)
    for _, _, pins in list(copied.values()) + list(replaced.values()):
        count(pins, 1)
    swept = set()
    queue = list(kept)
    while queue:
        name = queue.pop()
        if name in swept or a0.is_state(name) or TIE_CELL.search(a0.instances[name][0]):
            continue
        outputs = [net for pin, bits in a0.instances[name][1].items() if pin in OUTPUT_PINS for net in bits]
        if any(loads[net] > 0 or net in a0.ports for net in outputs):
            continue
        swept.add(name)
        for net in a0.input_nets(name):
            loads[net] -= 1
            if loads[net] == 0 and net in a0.driver:
                queue.append(a0.driver[net][0])

    # Names must not repeat, since a copy named like one of A0's instances or nets would stand twice in the module.
    written = [name for name in kept if name not in swept] + [name for name, _, _ in replaced.values()] + \
        [name for name, _, _ in copied.values()]
    seen = set()
    for name in written:
        if name.strip() in seen:
            sys.exit(f"b0-reference: instance name {name.strip()} would stand twice; give another --prefix")
        seen.add(name.strip())
    a0_nets = {net.strip() for net in list(a0.driver) + list(a0.loads) + list(a0.ports)}
    for net in set(new_nets):
        if net.strip() in a0_nets:
            sys.exit(f"b0-reference: net {net.strip()} is one of A0's already; give another --prefix")

    def instance_text(master, name, pins):
        lines = [f"  {master} {name} ("]
        entries = []
        for pin, bits in pins.items():
            value = bits[0] if len(bits) == 1 else "{ " + ", ".join(bits) + " }"
            entries.append(f"    .{pin}({value})")
        lines.append(",\n".join(entries))
        lines.append("  );")
        return "\n".join(lines)

    with open(args.out, "w") as out:
        out.write("/* B0 reference netlist, written by flow/b0_reference.py from A0's synthesized netlist and a\n"
                  "   synthesis of the B0 RTL; do not edit. */\n")
        head = a0.head.split("*/", 1)[1].lstrip("\n") if a0.head.startswith("/*") else a0.head
        out.write(head)
        for net in sorted(set(new_nets)):
            out.write(f"  wire {net};\n")
        for name in kept:
            if name not in swept:
                master, pins = a0.instances[name]
                out.write(instance_text(master, name, pins) + "\n")
        for name, master, pins in replaced.values():
            out.write(instance_text(master, name, pins) + "\n")
        for name, master, pins in copied.values():
            out.write(instance_text(master, name, pins) + "\n")
        out.write("endmodule\n")

    by_reason = defaultdict(list)
    for key, reason in reasons.items():
        by_reason[reason].append(key)
    with open(args.report, "w") as report:
        report.write(f"B0 reference netlist from {args.a0} and {args.b0}\n")
        report.write(f"state elements: A0 {len(a0_states)}, B0 {len(b0_states)}\n")
        for reason, text in (("named", "named as changed"), ("new", "new in B0"), ("leaves", "other leaves")):
            keys = sorted(by_reason[reason])
            report.write(f"replaced, {text}: {len(keys)}\n")
            for key in keys:
                report.write(f"  {key}\n")
        report.write(f"output ports copied from B0: {len(changed_ports)} {' '.join(changed_ports)}\n")
        report.write(f"logic cells copied from B0: {len(copied)}\n")
        report.write(f"A0 logic cells swept: {len(swept)}\n")
        report.write(f"instances written: {len(kept) - len(swept) + len(replaced) + len(copied)}\n")
    print(f"b0-reference: {len(reasons)} state elements from B0 ({len(by_reason['named'])} named, "
          f"{len(by_reason['new'])} new, {len(by_reason['leaves'])} with other leaves), {len(copied)} cells copied, "
          f"{len(swept)} of A0's swept; {args.out}")


if __name__ == "__main__":
    main()
