#!/usr/bin/env python3
"""Cut the synchronous reset of one flop in a gate-level sungrebe netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
RESET_FLOPS = re.compile(r"^\\(core|ring)_reset_sync\.reset\$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_")


def model_outputs(models_text):
    outputs = {}
    for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", models_text, re.MULTILINE | re.DOTALL):
        outputs[module] = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*output\s+([^;]*);", body, re.MULTILINE))))
    return outputs


def read_netlist(netlist_text, outputs):
    """Return the instances as name -> (master, pins, span) and the driver and loads of every net."""
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(netlist_text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, driver, loads


# Reset nets
# Each reset_sync ends in a plain flop that holds 0 once its reset is released,
# and ASAP7 flops only have QN, so that pin is 1 after release. The value is
# carried through the buffers and inverters of the reset tree.
def released_values(cells, loads):
    values = {}
    pending = []
    for name, (master, pins, _) in cells.items():
        if RESET_FLOPS.match("\\" + name.lstrip("\\")):
            if "QN" not in pins:
                raise ValueError(f"reset flop {name} ({master}) has no QN pin")
            values[pins["QN"]] = 1
            pending.append(pins["QN"])
    if len(pending) != 2:
        raise ValueError(f"found {len(pending)} reset_sync output flops, not 2")
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, ()):
            master, pins, _ = cells[name]
            inverted = bool(INVERTER.match(master))
            if not (inverted or BUFFER.match(master)) or "Y" not in pins:
                continue
            output = pins["Y"]
            if output not in values:
                values[output] = values[net] ^ inverted
                pending.append(output)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--flop", required=True, help="instance name up to the yosys suffix, e.g. unload.output_valid")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist_text = Path(arguments.netlist).read_text()
    outputs = model_outputs(Path(arguments.models).read_text())
    cells, driver, loads = read_netlist(netlist_text, outputs)

    flops = [name for name in cells if name.lstrip("\\").startswith(arguments.flop + "$")]
    if len(flops) != 1:
        print(f"cut_reset: {len(flops)} instances named {arguments.flop}$*, not 1")
        return 1
    flop = flops[0]
    master, pins, _ = cells[flop]
    if not SEQUENTIAL.match(master) or "D" not in pins:
        print(f"cut_reset: {flop} ({master}) is not a flop with a D pin")
        return 1
    try:
        released = released_values(cells, loads)
    except ValueError as error:
        print(f"cut_reset: {error}")
        return 1

    # Walk back from D to the first gates that take a reset net. Every gate on
    # the way must drive this flop alone, so that no other flop loses its reset.
    cuts = []
    frontier = [pins["D"]]
    seen = set()
    while frontier and not cuts:
        following = []
        for net in frontier:
            if net in seen or net not in driver:
                continue
            seen.add(net)
            gate, _ = driver[net]
            gate_master, gate_pins, _ = cells[gate]
            if SEQUENTIAL.match(gate_master) or not gate_master.endswith(("_R", "_L", "_SL")):
                continue
            if len(loads[net]) != 1:
                print(f"cut_reset: {net} on the D cone of {flop} has {len(loads[net])} loads")
                return 1
            for pin, input_net in gate_pins.items():
                if pin in outputs.get(gate_master, ()):
                    continue
                if input_net in released:
                    cuts.append((gate, pin, input_net, released[input_net]))
                else:
                    following.append(input_net)
        frontier = following
    if not cuts:
        print(f"cut_reset: no reset net on the D cone of {flop}")
        return 1

    # Tie each reset pin to its released value
    edits = []
    for gate, pin, net, value in cuts:
        start, end = cells[gate][2]
        body = netlist_text[start:end]
        connection = re.compile(rf"\.{pin}\(\s*{re.escape(net)}\s*\)")
        if len(connection.findall(body)) != 1:
            print(f"cut_reset: pin {pin} of {gate} not found once")
            return 1
        edits.append((start, end, connection.sub(f".{pin}(1'b{value})", body)))
        print(f"cut_reset: {gate} ({cells[gate][0]}) pin {pin} on reset net {net} tied to {value}, "
              f"so {flop} has no reset")
    for start, end, body in sorted(edits, reverse=True):
        netlist_text = netlist_text[:start] + body + netlist_text[end:]
    Path(arguments.out).write_text(netlist_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
