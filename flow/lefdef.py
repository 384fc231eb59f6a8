# LEF and DEF reading for the floorplan scripts

import re


def read_lef_sizes(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                sizes[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "SIZE":
                sizes[name]["width"] = float(words[1])
                sizes[name]["height"] = float(words[3])
            elif name and words[0] == "CLASS":
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_netlist_cells(path):
    """Instance name to master for a flat structural netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "wire", "assign", "inout", "reg"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


class Def:
    """The parts of a DEF file that the floorplan check reads."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self._read(path)

    def _read(self, path):
        section = None
        record = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if _is_number(w)]
                    self.die = [n / self.units for n in numbers[:4]] if len(numbers) == 4 else \
                        [min(numbers[0::2]) / self.units, min(numbers[1::2]) / self.units,
                         max(numbers[0::2]) / self.units, max(numbers[1::2]) / self.units]
                elif words[0] == "ROW":
                    self.rows.append((words[2], float(words[3]) / self.units,
                                      float(words[4]) / self.units, words[5],
                                      int(words[7]), float(words[11]) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            record.extend(words)
            if record[-1] == ";" or record[-1].endswith(";"):
                self._record(section, record)
                record = []

    def _record(self, section, words):
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = float(words[index + 2]) / self.units
                    entry["y"] = float(words[index + 3]) / self.units
                    entry["orient"] = words[index + 5]
            self.components[_unescape(name)] = entry
        elif section == "PINS":
            name = _unescape(words[1])
            entry = {"net": None, "direction": None, "layer": None, "x": None, "y": None}
            for index, word in enumerate(words):
                if word == "NET" and entry["net"] is None:
                    entry["net"] = _unescape(words[index + 1])
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "LAYER":
                    entry["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    entry["x"] = float(words[index + 2]) / self.units
                    entry["y"] = float(words[index + 3]) / self.units
            self.pins[name] = entry
        elif section in ("NETS", "SPECIALNETS"):
            name = _unescape(words[1])
            connections = []
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 2 < len(words):
                    connections.append((_unescape(words[index + 1]), words[index + 2]))
                    index += 4
                elif words[index] == "+":
                    break
                else:
                    index += 1
            layers = set()
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    layers.add(words[index + 1])
            target = self.nets if section == "NETS" else self.special_nets
            target[name] = {"connections": connections, "layers": layers}


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def unescape(name):
    return _unescape(name)


def _unescape(name):
    return name.replace("\\", "")
