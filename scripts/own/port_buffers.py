"""Every tile port meets a buffer: its own, or the one inside the partition whose pin it is wired to.

Sign-off's port_buffers item takes a hardened partition's pin for logic, so it fails every tile port that
is wired straight to a partition (the SerDes data, the SerDes resets and the partitions' scan ports). This
check reads both final netlists. A tile port passes if its net holds the port and exactly one buffer pin
(A of an input's buffer, Y of an output's), or if it holds only partition pins, each of which meets, in
the partition's netlist, exactly one buffer in the same way.
"""
import argparse
import re
import sys

from common import CannotRun, finish, guarded, need

DIRECTIONS = ("input", "output", "inout")


def bits(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.strip()


class Netlist:
    """The top module of a structural netlist: port bits with directions, and each net's pins."""

    def __init__(self, path, top):
        text = need(path).read_text(errors="replace")
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CannotRun(f"no module {top} in {path}")
        body = match.group(1)
        self.ports = {}
        self.widths = {}
        for direction, high, low, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                width_range = (int(high), int(low)) if high else None
                self.widths[name] = width_range
                for bit in bits(name, width_range):
                    self.ports[bit] = direction
        if not self.ports:
            raise CannotRun(f"no ports read from module {top} in {path}")
        self.pins = {}
        self.cells = {}
        # An instance: CELL NAME (.PIN(expression), ...); names may be escaped and end in a space.
        for cell, instance, connections in re.findall(
                r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\);\s*$", body, re.M | re.S):
            instance = clean(instance)
            self.cells[instance] = cell
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    nets = [clean(net) for net in expression.strip("{}").split(",")]
                    for index, net in enumerate(nets):
                        self.pins.setdefault(net, []).append((instance, cell, pin, index, len(nets)))
                else:
                    self.pins.setdefault(clean(expression), []).append((instance, cell, pin, None, 1))
        if not self.cells:
            raise CannotRun(f"no instances read from module {top} in {path}")


def is_buffer(cell):
    # Port buffers, and the hold buffers that repair puts in their place on the link-layer inputs.
    return re.match(r"(BUF|HB)", cell) is not None


def buffered(netlist, port, direction):
    """The port's net holds exactly one buffer pin on the side away from the port."""
    pins = netlist.pins.get(port, [])
    if len(pins) != 1:
        return False
    instance, cell, pin, index, count = pins[0]
    return is_buffer(cell) and pin == ("A" if direction == "input" else "Y")


def run(arguments):
    tile = Netlist(arguments.tile_netlist, "fec_tile")
    partition = Netlist(arguments.phy_netlist, "fec_phy")
    own = 0
    through = 0
    misses = []
    for port, direction in sorted(tile.ports.items()):
        pins = tile.pins.get(port, [])
        if not pins:
            # An unread input or an output tied inside: nothing for a buffer to stand in front of.
            continue
        if buffered(tile, port, direction):
            own += 1
            continue
        if all(cell == "fec_phy" for instance, cell, pin, index, count in pins):
            good = True
            for instance, cell, pin, index, count in pins:
                width_range = partition.widths.get(pin)
                if index is None:
                    partition_port = pin if width_range is None else None
                else:
                    names = bits(pin, width_range)
                    partition_port = names[index] if width_range and len(names) == count else None
                if partition_port is None:
                    raise CannotRun(f"partition pin {pin} of {instance} does not match the partition's ports")
                if not buffered(partition, partition_port, partition.ports[partition_port]):
                    good = False
                    misses.append(f"{port} (partition {instance} pin {partition_port} meets no single buffer)")
            if good:
                through += 1
            continue
        cells = ", ".join(f"{instance}/{pin} ({cell})" for instance, cell, pin, index, count in pins[:3])
        misses.append(f"{port} meets {cells}")
    figure = (f"{own + through} of {own + through + len(misses)} connected ports buffered: {own} by their own "
              f"buffer, {through} by the partition's buffer behind the pin they are wired to")
    if misses:
        figure += f"; {len(misses)} not: " + "; ".join(misses[:5])
    finish(arguments.out, "port_buffers", not misses, figure,
           "every port meets one buffer at the tile or inside the partition")


parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--phy-netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
guarded(arguments.out, "port_buffers", "every port meets one buffer at the tile or inside the partition",
        lambda: run(arguments))
