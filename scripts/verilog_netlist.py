import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)")
DIRECTIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise NetlistError(f"cannot read the netlist near {text[position:position + 40]!r}")
            return found
        found.append(match.group(1))
        position = match.end()


# Ports, assigns and instances of one flat module, with every instance as
# name -> (master, {pin: [net, ...]})
class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.words = tokens(source.read())
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read_module()

    def next(self):
        if self.position >= len(self.words):
            raise NetlistError("the netlist ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            raise NetlistError(f"expected {wanted!r}, found {word!r} at token {self.position}")

    def skip_to(self, wanted):
        while self.next() != wanted:
            pass

    def range_of(self):
        # [msb:lsb] after a direction, or nothing
        if self.words[self.position] != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def name(self):
        word = self.next()
        return word[1:] if word.startswith("\\") else word

    def net_list(self):
        # One connection, which is a net, a bit of a bus, a constant or a concatenation
        word = self.words[self.position]
        if word == ")":
            return []
        if word == "{":
            self.next()
            nets = []
            while True:
                nets.extend(self.net_list())
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if "'" in word:
            self.next()
            return ["const:" + word]
        base = self.name()
        if self.words[self.position] == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{base}[{index}]"]
        if base in self.ports and self.ports[base][1] is not None:
            msb, lsb = self.ports[base][1]
            step = -1 if msb >= lsb else 1
            return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [base]

    def read_module(self):
        self.skip_to("module")
        self.name()
        if self.words[self.position] == "(":
            self.skip_to(")")
        self.expect(";")
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in DIRECTIONS:
                bits = self.range_of()
                while True:
                    name = self.name()
                    if word in ("input", "output", "inout"):
                        self.ports[name] = (word, bits)
                    separator = self.next()
                    if separator == ";":
                        break
            elif word == "assign":
                left = self.net_list()
                self.expect("=")
                right = self.net_list()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                master = word[1:] if word.startswith("\\") else word
                if self.words[self.position] == "#":
                    raise NetlistError(f"parameters on an instance of {master}")
                name = self.name()
                self.expect("(")
                pins = {}
                while self.words[self.position] != ")":
                    self.expect(".")
                    pin = self.name()
                    self.expect("(")
                    pins[pin] = self.net_list()
                    self.expect(")")
                    if self.words[self.position] == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice")
                self.instances[name] = (master, pins)

    def loads(self):
        # net -> [(instance, pin)] over every pin of every instance
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
        return table
