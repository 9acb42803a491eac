"""Scan chains of a gate-level netlist, traced from scan_in to scan_out.

The chains are followed from each scan_in port through buffers and inverters
to the SCD pin of a scan flop, and from its Q onward, until a scan_out port
is reached. A partition instantiated in the netlist is crossed with the chain
lengths of its own trace. Every scan flop must lie on exactly one chain.
"""

import argparse
import json
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")


class NetlistError(Exception):
    pass


def tokenize_net(text):
    """Net references of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        parts = []
        for item in re.finditer(r"\\\S+\s|[^,\s]+", inner):
            parts.append(item.group(0).strip())
        return parts
    if text == "":
        return []
    return [text]


def net_key(token):
    if token.startswith("\\"):
        return token
    return token.replace(" ", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.parent = {}

    def root(self, net):
        parent = self.parent.setdefault(net, net)
        while parent != net:
            grand = self.parent.setdefault(parent, parent)
            self.parent[net] = grand
            net = parent
            parent = grand
        return net

    def join(self, a, b):
        ra = self.root(a)
        rb = self.root(b)
        if ra != rb:
            self.parent[ra] = rb

    def bits(self, token):
        """Scalar nets of a reference, expanding a whole vector."""
        key = net_key(token)
        if key in self.width and self.width[key] is not None:
            msb, lsb = self.width[key]
            step = -1 if msb >= lsb else 1
            return [f"{key}[{i}]" for i in range(msb, lsb + step, step)]
        return [key]


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        module.ports = [p.strip() for p in body.group(2).split(",") if p.strip()]
        for statement in split_statements(body.group(3)):
            parse_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    rest = re.sub(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", "", text, flags=re.S)
    rest = re.sub(r"`\w+[^\n]*", "", rest)
    if rest.strip():
        raise NetlistError(f"text outside a module in {path}: {rest.strip()[:60]}")
    return modules


def split_statements(body):
    statement = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1
    if "".join(statement).strip():
        raise NetlistError("statement without a semicolon at the end of a module")


def parse_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    if declaration:
        kind = declaration.group(1)
        width = None
        if declaration.group(2):
            width = (int(declaration.group(3)), int(declaration.group(4)))
        for name in re.finditer(r"\\\S+|[^,\s]+", declaration.group(5)):
            key = net_key(name.group(0).strip() + (" " if name.group(0).startswith("\\") else ""))
            key = key.strip()
            if kind != "wire":
                module.direction[key] = kind
            if width is not None:
                module.width[key] = width
        return
    assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
    if assign:
        left = [b for t in tokenize_net(assign.group(1)) for b in module.bits(t)]
        right = [b for t in tokenize_net(assign.group(2)) for b in module.bits(t)]
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {statement[:80]}")
        for a, b in zip(left, right):
            module.join(a, b)
        return
    instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
    if not instance:
        raise NetlistError(f"cannot parse: {statement[:80]}")
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
        pins[pin.group(1)] = [t.strip() for t in tokenize_net(pin.group(2))]
    module.instances.append((instance.group(1), instance.group(2).strip(), pins))


def trace(module, boxes):
    """Chains of one module. boxes maps a partition to its chains by port index."""
    sinks = {}
    scan_flops = set()
    plain_flops = sorted(name for cell, name, pins in module.instances
                         if "CLK" in pins and "Q" in pins and "SCD" not in pins)
    for cell, name, pins in module.instances:
        if cell in boxes:
            for bit, token in enumerate(reversed(pins.get("scan_in", []))):
                for net in module.bits(token):
                    sinks.setdefault(module.root(net), []).append((cell, name, "scan_in", bit))
            continue
        for pin, tokens in pins.items():
            for token in tokens:
                if token.startswith("1'b") or token == "":
                    continue
                for net in module.bits(token):
                    sinks.setdefault(module.root(net), []).append((cell, name, pin, None))
        if "SCD" in pins:
            scan_flops.add(name)

    cells = {name: (cell, pins) for cell, name, pins in module.instances}
    scan_out = {}
    for port, direction in module.direction.items():
        if port.startswith("scan_out") and direction == "output":
            for net in module.bits(port):
                index = int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0
                scan_out[module.root(net)] = index

    def output_net(name, pin):
        tokens = cells[name][1].get(pin)
        if not tokens:
            raise NetlistError(f"{name} has no {pin} connection")
        return module.root(module.bits(tokens[0])[0])

    def next_stops(net):
        stops = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out:
                stops.append(("port", scan_out[net], parity))
            for cell, name, pin, bit in sinks.get(net, []):
                if cell in boxes and pin == "scan_in":
                    stops.append(("box", (name, cell, bit), parity))
                elif pin == "SCD":
                    stops.append(("flop", name, parity))
                elif pin == "A" and BUFFER.fullmatch(cell):
                    frontier.append((output_net(name, "X"), parity))
                elif pin == "A" and INVERTER.fullmatch(cell):
                    frontier.append((output_net(name, "Y"), parity ^ 1))
        return stops

    chains = []
    on_chain = {}
    for port, direction in sorted(module.direction.items()):
        if not (port.startswith("scan_in") and direction == "input"):
            continue
        for net in module.bits(port):
            index = int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0
            length = 0
            parity = 0
            members = []
            current = module.root(net)
            while True:
                stops = next_stops(current)
                if len(stops) != 1:
                    where = members[-1] if members else net
                    raise NetlistError(f"chain {index}: {len(stops)} successors after {where}: {stops[:4]}")
                kind, target, step_parity = stops[0]
                parity ^= step_parity
                if kind == "port":
                    if target != index:
                        raise NetlistError(f"chain {index} ends at scan_out[{target}]")
                    break
                if kind == "flop":
                    if target in on_chain:
                        raise NetlistError(f"{target} on chains {on_chain[target]} and {index}")
                    on_chain[target] = index
                    members.append(target)
                    length += 1
                    current = output_net(target, "Q")
                    continue
                name, cell, bit = target
                inner = boxes[cell][bit]
                members.append(f"{name}/chain{bit}")
                length += inner["length"]
                parity ^= inner["inverted"]
                outputs = list(reversed(cells[name][1].get("scan_out", [])))
                if bit >= len(outputs):
                    raise NetlistError(f"{name} has no scan_out[{bit}] connection")
                current = module.root(module.bits(outputs[bit])[0])
            chains.append({"index": index, "length": length, "inverted": parity,
                           "first": members[0] if members else None,
                           "last": members[-1] if members else None,
                           "members": members})
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, first {missing[:3]}")
    if not chains:
        raise NetlistError("no scan_in port")
    return sorted(chains, key=lambda c: c["index"]), len(scan_flops), plain_flops


def break_chain(netlist, output, flop):
    """Copy of the netlist with the SCD pin of one flop tied low."""
    text = open(netlist).read()
    start = text.find(flop if flop.startswith("\\") else " " + flop + " ")
    if start < 0:
        raise NetlistError(f"{flop} not found in {netlist}")
    pin = re.compile(r"\.SCD\(((?:\\\S+\s|[^()])*)\)")
    match = pin.search(text, start)
    if not match:
        raise NetlistError(f"{flop} has no SCD pin")
    open(output, "w").write(text[:match.start()] + ".SCD(1'b0)" + text[match.end():])
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[], metavar="CELL=CHAINS.json")
    parser.add_argument("--json", required=True)
    parser.add_argument("--chains", type=int, help="number of chains expected")
    parser.add_argument("--include", help="SystemVerilog parameters for the shift bench")
    parser.add_argument("--break-copy", help="also write a copy with one chain cut at its middle")
    args = parser.parse_args()

    try:
        modules = parse(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlist}")
        boxes = {}
        for entry in args.box:
            cell, path = entry.split("=", 1)
            boxes[cell] = {c["index"]: c for c in json.load(open(path))["chains"]}
        chains, flops, plain_flops = trace(modules[args.top], boxes)
        if args.chains is not None and len(chains) != args.chains:
            raise NetlistError(f"{len(chains)} chains, {args.chains} expected")
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: ERROR: {error}", file=sys.stderr)
        return 1

    for chain in chains:
        print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}, "
              f"{chain['first']} ... {chain['last']}")
    print(f"{len(chains)} chains, {flops} scan flops of {args.top} on them")
    print(f"{len(plain_flops)} flops without scan: {' '.join(plain_flops[:8])}")

    record = {"top": args.top, "netlist": args.netlist, "scan_flops": flops,
              "plain_flops": plain_flops, "chains": chains}
    if args.break_copy:
        own = [c for c in chains if len(c["members"]) == c["length"]]
        if not own:
            print("scan_chains: ERROR: no chain of the module's own flops to cut", file=sys.stderr)
            return 1
        victim = own[0]["members"][own[0]["length"] // 2]
        old = break_chain(args.netlist, args.break_copy, victim)
        record["broken"] = {"flop": victim, "chain": own[0]["index"], "scd_was": old}
        print(f"broken copy: SCD of {victim} on chain {own[0]['index']} tied low in {args.break_copy}")
    with open(args.json, "w") as stream:
        json.dump(record, stream, indent=1)

    if args.include:
        lengths = ", ".join(str(c["length"]) for c in chains)
        inverted = ", ".join(str(c["inverted"]) for c in chains)
        ports = ", ".join(str(c["index"]) for c in chains)
        width = max(c["index"] for c in chains) + 1
        with open(args.include, "w") as stream:
            stream.write(f"localparam int PORTS = {width};\n")
            stream.write(f"localparam int CHAINS = {len(chains)};\n")
            stream.write(f"localparam int PORT [CHAINS] = '{{{ports}}};\n")
            stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
