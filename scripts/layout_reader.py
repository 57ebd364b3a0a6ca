"""Erft-HDR DEF and LEF reader"""
import re
from collections import defaultdict

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            name = pin = site = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "PROPERTYDEFINITIONS":
                        name = "PROPERTYDEFINITIONS"
                    elif words[0] == "SITE" and name is None:
                        site = words[1]
                    elif words[0] == "SIZE" and site is not None:
                        self.sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif words[0] == "MACRO" and name != "PROPERTYDEFINITIONS":
                        name = words[1]
                        self.masters[name] = {"class": None, "size": (0.0, 0.0), "outputs": set()}
                    elif name is None or name == "PROPERTYDEFINITIONS":
                        if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                            name = None
                        continue
                    elif words[0] == "CLASS" and self.masters[name]["class"] is None:
                        self.masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE":
                        self.masters[name]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                        self.masters[name]["outputs"].add(pin)
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        name = pin = None

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")


class Def:
    """Components, rows and nets of a DEF, in microns"""

    def __init__(self, path, nets=False):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(count_x), int(count_y), int(step_x) / self.units, int(step_y) / self.units))

        # Components: name -> (master, x, y, orient)
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = COMPONENT.search(statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient)
            elif statement.strip().startswith("-"):
                raise ValueError(f"unplaced or unparsed component: {statement.strip()[:80]}")

        # Nets: name -> [(instance or PIN, pin)]
        self.nets = {}
        if nets:
            section = self._section(text, "\nNETS")
            for statement in section.split(";"):
                statement = statement.strip()
                if not statement.startswith("-"):
                    continue
                name = unescape(statement.split()[1])
                head = statement.split("+", 1)[0]
                self.nets[name] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]

    @staticmethod
    def _section(text, name):
        start = text.index(name + " ")
        return text[text.index(";", start) + 1:text.index("END " + name.strip(), start)]

    def core(self, lef):
        """Core box around the rows"""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = lef.sites[site]
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def pin_index(self):
        """(instance, pin) -> net"""
        index = {}
        for net, connections in self.nets.items():
            for connection in connections:
                index[connection] = net
        return index
