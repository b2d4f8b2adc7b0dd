#!/usr/bin/env python3
"""Wrap a synthesized netlist as bte_top, with the internal signals a testbench probes."""
import argparse
import json
import re
import sys

REFERENCE = re.compile(r"\bdut\.([A-Za-z_]\w*(?:\[\d+\])?(?:\.[A-Za-z_]\w*(?:\[\d+\])?)*)")
# Testbench code that the netlist build leaves out (+define+NETLIST_BENCH)
RTL_ONLY = re.compile(r"`ifndef NETLIST_BENCH\b.*?`endif", re.S)


def probed_signals(bench_files):
    """Scope paths and signal names after dut. in the testbench, bit selects dropped."""
    signals = set()
    for path in bench_files:
        with open(path) as handle:
            text = RTL_ONLY.sub("", handle.read())
        for match in REFERENCE.finditer(text):
            parts = match.group(1).split(".")
            leaf = re.sub(r"\[\d+\]$", "", parts[-1])
            signals.add(tuple(parts[:-1] + [leaf]))
    return sorted(signals)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


class Netlist:
    """Names, widths and driven bits of the synthesized top module."""

    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.ports = module["ports"]
        self.names = {name: net for name, net in module["netnames"].items() if not net.get("hide_name")}
        self.driven = set()
        for port in self.ports.values():
            if port["direction"] in ("input", "inout"):
                self.driven.update(port["bits"])
        for cell in module["cells"].values():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction in ("output", "inout"):
                    self.driven.update(cell["connections"][pin])

    def bit_sources(self, name):
        """One expression per bit of net `name`, least significant first; None for an undriven bit."""
        net = self.names[name]
        if net.get("upto"):
            raise ValueError("%s has an ascending range, which is not supported" % name)
        offset = net.get("offset", 0)
        scalar = len(net["bits"]) == 1 and offset == 0
        sources = []
        for position, bit in enumerate(net["bits"]):
            if bit in ("0", "1"):
                sources.append("1'b" + bit)
            elif bit not in self.driven:
                sources.append(None)
            elif scalar:
                sources.append("gate." + escaped(name))
            else:
                sources.append("gate.%s[%d]" % (escaped(name), offset + position))
        return sources


def concatenation(sources):
    """Most significant bit first, with runs of one net merged into a part select."""
    runs = []
    for source in reversed(sources):
        match = re.fullmatch(r"(gate\.\S+ ?)\[(\d+)\]", source)
        if match and runs and runs[-1][0] == match.group(1) and runs[-1][2] == int(match.group(2)) + 1:
            runs[-1][2] = int(match.group(2))
        elif match:
            runs.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            runs.append([source, None, None])
    terms = []
    for base, high, low in runs:
        if high is None:
            terms.append(base)
        elif high == low:
            terms.append("%s[%d]" % (base, high))
        else:
            terms.append("%s[%d:%d]" % (base, high, low))
    return terms[0] if len(terms) == 1 else "{" + ", ".join(terms) + "}"


def declaration(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)


def new_scope():
    return {"leaves": {}, "named": {}, "indexed": {}}


def leaf_paths(node):
    """Every leaf below a scope as (path, width), generate indices kept in the path."""
    paths = [((name,), len(sources)) for name, sources in sorted(node["leaves"].items())]
    for name, child in sorted(node["named"].items()):
        paths += [((name,) + path, width) for path, width in leaf_paths(child)]
    for name, group in sorted(node["indexed"].items()):
        for index, child in sorted(group.items()):
            paths += [(("%s[%d]" % (name, index),) + path, width) for path, width in leaf_paths(child)]
    return paths


def port_name(path):
    return "__".join(re.sub(r"\[(\d+)\]", r"_\1", part) for part in path)


def scope_body(node, source, declare, scope_path, prefix, modules, indent):
    """Lines for one scope: its leaves as wires, named scopes as module instances,
    indexed scopes as a generate loop. source(path) gives the value of a leaf below."""
    lines = []
    if declare:
        for name, sources in sorted(node["leaves"].items()):
            lines.append("%swire %s%s = %s;" % (indent, declaration(len(sources)), name, source((name,))))

    for name, child in sorted(node["named"].items()):
        module = scope_module(child, scope_path + (name,), prefix, modules)
        connections = ["%s    .%s(%s)" % (indent, port_name(path), source((name,) + path))
                       for path, _ in leaf_paths(child)]
        lines.append("%s%s %s (\n%s\n%s);" % (indent, module, name, ",\n".join(connections), indent))

    for name, group in sorted(node["indexed"].items()):
        indices = sorted(group)
        if indices != list(range(len(indices))):
            sys.exit("netlist_wrapper: %s is probed at %s, not at 0 to n-1" % (name, indices))
        template = leaf_paths(group[0])
        if any(leaf_paths(group[i]) != template for i in indices):
            sys.exit("netlist_wrapper: the instances of %s are probed differently" % name)
        for path, width in template:
            terms = ", ".join(source(("%s[%d]" % (name, i),) + path) for i in reversed(indices))
            lines.append("%swire [%d:0] %s__%s = {%s};" % (indent, width * len(indices) - 1, name, port_name(path),
                                                         terms))
        index = name + "_index"
        widths = dict(template)

        def part(path, name=name, index=index, widths=widths):
            width = widths[path]
            return "%s__%s[%s * %d +: %d]" % (name, port_name(path), index, width, width)

        lines.append("%sgenvar %s;" % (indent, index))
        lines.append("%sfor (%s = 0; %s < %d; %s = %s + 1) begin : %s" % (indent, index, index, len(indices),
                                                                          index, index, name))
        lines.extend(scope_body(group[0], part, True, scope_path + (name,), prefix, modules, indent + "    "))
        lines.append("%send" % indent)
    if lines:
        lines.append("")
    return lines


def scope_module(node, scope_path, prefix, modules):
    """A module for one scope, with every leaf below it as an input port."""
    name = "%s_scope_%s" % (prefix, "__".join(scope_path))
    ports = ["    input wire %s%s" % (declaration(width), port_name(path)) for path, width in leaf_paths(node)]
    body = scope_body(node, port_name, False, scope_path, prefix, modules, "    ")
    modules.append("module %s (\n%s\n);\n%s\nendmodule" % (name, ",\n".join(ports), "\n".join(body)))
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files whose dut. references are kept")
    parser.add_argument("--keep-selection", action="store_true",
                        help="print a Yosys selection of the probed nets of the flattened design and stop")
    parser.add_argument("--netlist", help="JSON of the synthesized design")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE the netlist was built with")
    parser.add_argument("--module", default="bte_netlist", help="module name of the written netlist")
    parser.add_argument("--top", default="bte_top")
    parser.add_argument("--out")
    args = parser.parse_args()

    # Brackets of generate scopes would be glob classes in a selection, so they match any character.
    if args.keep_selection:
        print(" ".join("w:" + re.sub(r"[\[\]]", "?", ".".join(path)) for path in probed_signals(args.bench)))
        return
    if not args.netlist or not args.out:
        parser.error("--netlist and --out are needed")

    netlist = Netlist(args.netlist, args.top)
    parameters = [p.split("=", 1) for p in args.parameter]

    # bit sources of every probed signal
    missing = []
    signals = {}
    for path in probed_signals(args.bench):
        flat = ".".join(path)
        if flat in netlist.ports:
            continue
        if flat not in netlist.names:
            missing.append("%s is not in the netlist" % flat)
            continue
        sources = netlist.bit_sources(flat)
        undriven = [i for i, source in enumerate(sources) if source is None]
        if undriven:
            missing.append("%s bits %s are undriven" % (flat, ",".join(map(str, undriven))))
            continue
        signals[path] = sources
    if missing:
        sys.exit("netlist_wrapper: probed nets missing from the netlist\n  " + "\n  ".join(missing))

    # scope tree of the probed signals
    tree = new_scope()
    for path, sources in signals.items():
        node = tree
        for part in path[:-1]:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", part)
            if match:
                group = node["indexed"].setdefault(match.group(1), {})
                node = group.setdefault(int(match.group(2)), new_scope())
            else:
                node = node["named"].setdefault(part, new_scope())
        node["leaves"][path[-1]] = sources

    modules = []
    lines = ["// Generated by scripts/netlist_wrapper.py from the synthesized netlist; do not edit",
             "`default_nettype none"]

    # wrapper ports as in the netlist
    port_lines = []
    for name, port in netlist.ports.items():
        port_lines.append("    %s wire %s%s" % (port["direction"], declaration(len(port["bits"])), name))
    header = ",\n".join("    parameter %s = %s" % (name, value) for name, value in parameters)
    header = " #(\n%s\n)" % header if parameters else ""
    lines.append("module %s%s (\n%s\n);" % (args.top, header, ",\n".join(port_lines)))
    lines.append("")
    lines.append("    %s gate (%s);" % (args.module, ", ".join(".%s(%s)" % (n, n) for n in netlist.ports)))
    lines.append("")

    # a testbench built for other parameters stops at once
    condition = " || ".join("%s != %s" % (name, value) for name, value in parameters)
    if condition:
        built = ", ".join("%s %s" % (name, value) for name, value in parameters)
        lines.append("    initial")
        lines.append("        if (%s) begin" % condition)
        lines.append('            $display("TB ERROR the netlist was synthesized with %s");' % built)
        lines.append("            $finish;")
        lines.append("        end")
        lines.append("")

    def netlist_source(path):
        node = tree
        for part in path[:-1]:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", part)
            node = node["indexed"][match.group(1)][int(match.group(2))] if match else node["named"][part]
        return concatenation(node["leaves"][path[-1]])

    lines.extend(scope_body(tree, netlist_source, True, (), args.module, modules, "    "))
    lines.append("endmodule")
    lines.append("")
    lines.extend(m + "\n" for m in modules)
    lines.append("`default_nettype wire")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("netlist_wrapper: %d probed signals, %d scope modules" % (len(signals), len(modules)))


if __name__ == "__main__":
    main()
