# Flat netlist reading for the checks

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def _name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    """Ports, instances and drivers of a flat structural netlist."""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not body:
            raise ValueError(f"{path}: no module")
        for statement in body.group(2).split(";"):
            self._statement(" ".join(statement.split()))
        self.drivers = {}
        for inst, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (inst, pin)

    def _statement(self, text):
        if not text:
            return
        words = text.split(" ", 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", text)
            if not match:
                raise ValueError(f"unparsed port declaration: {text}")
            name = _name(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = match.group(1)
            else:
                self.ports[name] = match.group(1)
            return
        if words[0] in ("wire", "reg", "supply0", "supply1"):
            return
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+(?: \])?)\s*=\s*(\S+(?: \])?)$", text)
            if not match:
                raise ValueError(f"unparsed assignment: {text}")
            self.aliases[_name(match.group(1))] = _name(match.group(2))
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", text)
        if not match:
            raise ValueError(f"unparsed statement: {text[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = _name(net)
        self.cells[_name(match.group(2))] = (match.group(1), pins)

    def source(self, net):
        """Follow a net back through buffers and inverters to a port or cell output."""
        inversions = 0
        for _ in range(256):
            net = self.aliases.get(net, net)
            if self.ports.get(net) == "input":
                return ("port", net, None, inversions)
            if net not in self.drivers:
                return ("none", net, None, inversions)
            inst, pin = self.drivers[net]
            master = self.cells[inst][0]
            if re.match(r"^(BUF|HB)", master):
                net = self.cells[inst][1].get("A", "")
            elif re.match(r"^INV", master):
                inversions += 1
                net = self.cells[inst][1].get("A", "")
            else:
                return ("cell", inst, pin, inversions)
        return ("loop", net, None, inversions)
