#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# frozen_except.py   scan flops whose scan input the chain reorder reconnected
# -----------------------------------------------------------------------------
#
#   frozen_except.py START.v FINAL.v OUT.toml
#
# The short outline keeps the base's netlist but orders its scan chains again
# for the new placement, which gives most scan flops another scan-input
# source. The sign-off command's [frozen] logic item counts each such flop,
# and its except list takes the flops' names as the failure prints them
# (the instance name without the `$_...` suffix that synthesis gives it).
#
# Each flop's inputs are traced back through buffers and delay cells to their
# source cell and pin in both netlists (a gate cloned by repair stands for its
# original when its inputs' sources are the same). A flop is listed when its
# SI source differs and every other input's source is the same, and a scan-out
# port when the flop that drives it changed; any other difference is left for
# the check to report. The output is a TOML fragment that the short
# outline's configuration includes. It fails on a netlist it cannot read, on
# a flop of the final netlist that the start lacks, and when it lists nothing.

import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PASS_THROUGH = re.compile(r"(BUF|HB)")
SKIP = re.compile(r"(BUF|HB|TAP|FILL|DECAP|fakeram)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"frozen_except: no cells read from {path}")
    return cells


def drivers(cells):
    table = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                table[net] = (name, pin)
    return table


def source(net, cells, table):
    for _ in range(64):
        driver = table.get(net)
        if driver is None:
            return ("net", net)
        name, pin = driver
        if PASS_THROUGH.match(cells[name][0]):
            net = cells[name][1].get("A", "")
            continue
        return driver
    sys.exit(f"frozen_except: no source found for {net} within 64 buffers")


def footprint(master):
    return re.sub(r"x\w+_ASAP7_75t_\w+$", "", master)


def same_source(final_net, start_net, final, start, final_drivers, start_drivers):
    """Equal sources, or a clone of the start's gate with equal inputs"""
    ours = source(final_net, final, final_drivers)
    theirs = source(start_net, start, start_drivers)
    if ours == theirs:
        return True
    if ours[0] == "net" or theirs[0] == "net" or not ours[0].startswith("clone"):
        return False
    (our_master, our_pins), (their_master, their_pins) = final[ours[0]], start[theirs[0]]
    if ours[1] != theirs[1] or footprint(our_master) != footprint(their_master):
        return False
    return all(source(our_pins[pin], final, final_drivers)
               == source(their_pins.get(pin, ""), start, start_drivers)
               for pin in our_pins if pin not in OUTPUTS)


def output_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = []
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def printed_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py START.v FINAL.v OUT.toml")
    start, final = parse(sys.argv[1]), parse(sys.argv[2])
    start_drivers, final_drivers = drivers(start), drivers(final)
    listed, other = [], 0
    for name, (master, pins) in final.items():
        if "SI" not in pins or SKIP.match(master):
            continue
        if name not in start:
            sys.exit(f"frozen_except: scan flop {name} is not in the start netlist")
        start_pins = start[name][1]
        inputs = [pin for pin in pins if pin not in OUTPUTS]
        moved = [pin for pin in inputs
                 if not same_source(pins[pin], start_pins.get(pin, ""), final, start,
                                    final_drivers, start_drivers)]
        if moved == ["SI"]:
            listed.append(printed_name(name))
        elif moved:
            other += 1
    # A chain's scan-out port follows its last flop, which the reorder may change
    scan_flops = {name for name, (master, pins) in final.items() if "SI" in pins}
    for port in output_ports(sys.argv[2]):
        ours = source(port, final, final_drivers)
        theirs = source(port, start, start_drivers)
        if ours != theirs and ours[0] in scan_flops and theirs[0] in scan_flops:
            listed.append(port)
    if not listed:
        sys.exit("frozen_except: no reconnected scan input found")
    with open(sys.argv[3], "w") as handle:
        handle.write("# Generated by scripts/frozen_except.py from\n")
        handle.write(f"# {sys.argv[1]} and {sys.argv[2]}: do not edit.\n")
        handle.write("# Scan flops whose scan input the chain reorder reconnected.\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in sorted(listed):
            handle.write('    "' + name.replace("\\", "\\\\").replace('"', '\\"') + '",\n')
        handle.write("]\n")
    print(f"frozen_except: {len(listed)} scan flops and scan-out ports reconnected, listed; "
          f"{other} with another input changed, left to the check")


if __name__ == "__main__":
    main()
