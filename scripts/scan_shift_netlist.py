#!/usr/bin/env python3
import re
import sys

USAGE = """usage: scan_shift_netlist.py count TOP NETLIST...
       scan_shift_netlist.py stubs MODEL... -- NETLIST...
       scan_shift_netlist.py mutate shorten|break IN OUT"""

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*[(;#](.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def read(paths):
    return "\n".join(open(path).read() for path in paths)


def modules(text):
    return {match.group(1): match.group(2) for match in MODULE.finditer(text)}


def instances(body):
    for match in INSTANCE.finditer(body):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield cell, match.group(2).strip(), pins, match


# SCAN FLOP COUNT
# Every instance of a module defined in the netlists adds that module's own
# count, so a partition used four times at the top counts four times.
def count(top, paths):
    bodies = modules(read(paths))
    if top not in bodies:
        sys.exit(f"count: module {top} is not in {' '.join(paths)}")
    totals = {}

    def total(name):
        if name not in totals:
            own = 0
            below = 0
            for cell, _, _, _ in instances(bodies[name]):
                if cell.startswith("SDFH"):
                    own += 1
                elif cell in bodies:
                    below += total(cell)
            print(f"  {name}: {own} scan flops of its own", file=sys.stderr)
            totals[name] = own + below
        return totals[name]

    print(total(top))


# STUB MODELS
def stubs(model_paths, netlist_paths):
    defined = set(modules(read(model_paths))) | set(modules(read(netlist_paths)))
    used = set()
    for body in modules(read(netlist_paths)).values():
        used.update(cell for cell, _, _, _ in instances(body))
    missing = sorted(used - defined)
    unknown = [cell for cell in missing if not (EMPTY_CELL.match(cell) or CLOCK_GATE.match(cell))]
    if unknown:
        sys.exit(f"stubs: no model for {' '.join(unknown)}")
    for cell in missing:
        if CLOCK_GATE.match(cell):
            # Every ICG size and flavour has the function of the kit's ICGx1 model.
            print(f"module {cell} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);")
            print("  ICGx1_ASAP7_75t_R u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));")
            print("endmodule\n")
        else:
            print(f"module {cell};\nendmodule\n")
    print(f"stubs: {len(missing)} cells without a Liberty function", file=sys.stderr)


# DAMAGED CHAINS
# shorten: a flop's SI takes its predecessor's SI net, so the predecessor
# leaves the chain. break: a flop's SI is tied low.
def mutate(kind, source, target):
    text = open(source).read()
    flops = []
    drivers = {}
    for body_match in MODULE.finditer(text):
        for cell, name, pins, match in instances(body_match.group(2)):
            start = body_match.start(2) + match.start()
            end = body_match.start(2) + match.end()
            if cell.startswith("SDFH"):
                flops.append((name, pins, start, end))
                drivers[pins.get("QN")] = ("flop", name, pins)
            elif cell.startswith(("BUF", "HB")):
                drivers[pins.get("Y")] = ("buffer", name, pins)

    def predecessor(net):
        while net in drivers:
            kind_of, name, pins = drivers[net]
            if kind_of == "flop":
                return name, pins
            net = pins.get("A")
        return None

    chained = [flop for flop in flops if predecessor(flop[1].get("SI"))]
    if not chained:
        sys.exit("mutate: no flop whose SI comes from another flop")
    name, pins, start, end = chained[len(chained) // 2]
    if kind == "shorten":
        skipped, skipped_pins = predecessor(pins["SI"])
        new_net = skipped_pins["SI"]
        note = f"{name} SI moved from {pins['SI']} to {new_net}, bypassing {skipped}"
    else:
        new_net = "1'b0"
        note = f"{name} SI tied low (was {pins['SI']})"
    instance_text = text[start:end]
    changed = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".SI({new_net} )", instance_text, count=1)
    open(target, "w").write(text[:start] + changed + text[end:])
    print(f"mutate {kind}: {note}")


def main(argv):
    if len(argv) >= 3 and argv[0] == "count":
        count(argv[1], argv[2:])
    elif len(argv) >= 3 and argv[0] == "stubs" and "--" in argv:
        split = argv.index("--")
        stubs(argv[1:split], argv[split + 1:])
    elif len(argv) == 4 and argv[0] == "mutate" and argv[1] in ("shorten", "break"):
        mutate(argv[1], argv[2], argv[3])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
