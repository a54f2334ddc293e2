import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    width: float = 0.0         # um
    height: float = 0.0
    kind: str = ""             # LEF CLASS, such as CORE, CORE SPACER or BLOCK
    pins: dict = field(default_factory=dict)   # pin -> DIRECTION


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int = 0                 # lower left, DEF units
    y: int = 0
    orient: str = "N"


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        block = None
        pin = None
        properties = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and block is None:
                block = Master(words[1])
            elif words[0] == "SITE" and block is None and len(words) == 2:
                block = ("site", words[1])
            elif isinstance(block, tuple):
                if words[0] == "SIZE":
                    sites[block[1]] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [block[1]]:
                    block = None
            elif block is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == block.name:
                    masters[block.name] = block
                    block = None
                elif words[0] == "PIN":
                    pin = words[1]
                    block.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    block.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "SIZE" and pin is None:
                    try:
                        block.width = float(words[1])
                        block.height = float(words[3])
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{number}: cannot read {line.strip()!r}")
                elif words[0] == "CLASS" and pin is None:
                    block.kind = " ".join(word for word in words[1:] if word != ";")
        if block is not None:
            raise LayoutError(f"{path}: MACRO or SITE without END")
    if not masters:
        raise LayoutError("no MACRO in the LEF files")
    return masters, sites


COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+(?:SOURCE|WEIGHT|EEQMASTER)\s+\S+)*)"
    r"(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)|\s+\+\s+(UNPLACED))?"
    r"((?:\s+\+\s+(?:HALO|ROUTEHALO|SOURCE|WEIGHT|REGION)\b[^+]*)*)\s*;$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;$")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path, masters, sites, nets=False):
        self.path = path
        self.masters = masters
        self.units = None
        self.die = None
        self.rows = []                 # (x, y, width, height) in DEF units
        self.components = {}
        self.placement_blockages = []  # hard ones, (x0, y0, x1, y1)
        self.nets = {}                 # net -> [(instance, pin)], read on request
        self.supply_nets = set()
        self.read(sites, nets)

    def fail(self, number, text):
        raise LayoutError(f"{self.path}:{number}: {text}")

    def section(self, lines, start, name):
        # Statements of one section, each joined up to its semicolon. The
        # routes of nets are dropped, and the connections ahead of them kept.
        statements = []
        text = []
        first = start
        in_route = False
        for number, line in lines:
            line = line.strip()
            if not text and line.startswith("END " + name):
                return statements
            if not line or line.startswith("#"):
                continue
            if not text:
                first = number
                in_route = False
            if line.startswith("+") and name in ("NETS", "SPECIALNETS"):
                in_route = True
            if not in_route:
                text.append(line)
            if line.endswith(";"):
                statements.append((first, " ".join(text) if not in_route else " ".join(text) + " ;"))
                text = []
        self.fail(start, f"section {name} has no END")

    def read(self, sites, read_nets):
        try:
            source = open(self.path)
        except OSError as error:
            raise LayoutError(f"cannot read {self.path}: {error.strerror}")

        with source:
            lines = enumerate(source, 1)
            for number, line in lines:
                line = line.strip()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        self.fail(number, f"cannot read {line!r}")
                    (x0, y0), (x1, y1) = points
                    self.die = (int(x0), int(y0), int(x1), int(y1))
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match:
                        self.fail(number, f"cannot read {line!r}")
                    site, x, y, orient, across, up, step_x, step_y = match.groups()
                    if site not in sites:
                        self.fail(number, f"site {site} is in no LEF")
                    site_width, site_height = (round(size * self.units) for size in sites[site])
                    across, up = int(across), int(up)
                    width = across * int(step_x or site_width) if across > 1 else site_width
                    height = up * int(step_y or site_height) if up > 1 else site_height
                    self.rows.append((int(x), int(y), width, height))
                elif re.match(r"^(COMPONENTS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;", line):
                    name = line.split()[0]
                    statements = self.section(lines, number, name)
                    if name == "NETS" and not read_nets:
                        continue
                    for first, statement in statements:
                        getattr(self, "take_" + name.lower())(first, statement)
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")
        if not self.rows or not self.components:
            raise LayoutError(f"{self.path}: no ROW or no COMPONENTS")

    def take_components(self, number, statement):
        match = COMPONENT.match(statement)
        if not match:
            self.fail(number, f"cannot read {statement[:120]!r}")
        name, master, _, status, x, y, orient, unplaced, _ = match.groups()
        if master not in self.masters:
            self.fail(number, f"{master} is in no LEF")
        if status is None:
            self.fail(number, f"{unescape(name)} is not placed")
        self.components[unescape(name)] = Component(unescape(name), master, status, int(x), int(y), orient)

    def take_blockages(self, number, statement):
        if statement.startswith("- PLACEMENT") and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
            for box in RECT.findall(statement):
                self.placement_blockages.append(tuple(int(value) for value in box))

    def take_nets(self, number, statement):
        match = re.match(r"^-\s+(\S+)", statement)
        if not match:
            self.fail(number, f"cannot read {statement[:120]!r}")
        head = statement.split(" + ", 1)[0]
        self.nets[unescape(match.group(1))] = [(unescape(instance), pin) for instance, pin
                                               in CONNECTION.findall(head) if instance != "PIN"]

    def take_specialnets(self, number, statement):
        match = re.match(r"^-\s+(\S+)", statement)
        if match:
            self.supply_nets.add(unescape(match.group(1)))

    def microns(self, value):
        return value / self.units

    def box(self, component):
        # Placed outline in DEF units. E, W and their flips turn the cell.
        master = self.masters[component.master]
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def area(self, component):
        master = self.masters[component.master]
        return master.width * master.height

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] + row[3] for row in self.rows))
