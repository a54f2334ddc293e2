import re

TOKEN = re.compile(r'\s*(?:"([^"]*)"|([^\s(){};,:"]+)|([(){};,:]))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    found = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"cannot read the Liberty near {text[position:position + 40]!r}")
            break
        if match.group(1) is not None:
            found.append(("string", match.group(1)))
        elif match.group(2) is not None:
            found.append(("word", match.group(2)))
        else:
            found.append(("mark", match.group(3)))
        position = match.end()
    return found


def parse(text):
    words = tokens(text)
    position = 0

    def group_body(group):
        nonlocal position
        while True:
            if position >= len(words):
                raise LibertyError(f"the Liberty ends inside group {group.kind}")
            kind, word = words[position]
            if kind == "mark" and word == "}":
                position += 1
                return
            name = word
            position += 1
            kind, mark = words[position]
            if mark == ":":
                position += 1
                value = words[position][1]
                position += 1
                while words[position][1] != ";" and words[position][0] != "mark":
                    value += " " + words[position][1]
                    position += 1
                if words[position][1] == ";":
                    position += 1
                group.attributes[name] = value
            elif mark == "(":
                position += 1
                args = []
                while words[position][1] != ")":
                    if words[position][1] != ",":
                        args.append(words[position][1])
                    position += 1
                position += 1
                if position < len(words) and words[position][1] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position][1] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise LibertyError(f"unexpected {mark!r} after {name!r} in group {group.kind}")

    kind, word = words[0]
    position = 1
    if words[position][1] != "(":
        raise LibertyError("the Liberty does not start with a library group")
    position += 1
    args = []
    while words[position][1] != ")":
        args.append(words[position][1])
        position += 1
    position += 1
    if words[position][1] != "{":
        raise LibertyError("the library group has no body")
    position += 1
    top = Group(word, args)
    group_body(top)
    return top


# EXPRESSIONS
# Trees are ("var", name), ("const", 0/1), ("not", tree), ("and", [trees]),
# ("or", [trees]), ("xor", [trees]).

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"cannot read the function {text!r}")
            break
        items.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        word = take() if peek() is not None else None
        if word is None:
            raise LibertyError(f"the function {text!r} ends early")
        if word == "!":
            tree = ("not", primary())
        elif word == "(":
            tree = alternatives()
            if take() != ")":
                raise LibertyError(f"unbalanced brackets in {text!r}")
        elif word in ("0", "1"):
            tree = ("const", int(word))
        elif re.match(r"[A-Za-z_]", word):
            tree = ("var", word)
        else:
            raise LibertyError(f"unexpected {word!r} in {text!r}")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def alternatives():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = alternatives()
    if index != len(items):
        raise LibertyError(f"cannot read the function {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate(tree, values):
    # three-valued: 0, 1 or None for unknown
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) & 1


# CELLS

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}           # pin -> function tree or None
        self.texts = {}             # pin or flop attribute -> function as written
        self.flop = None            # dict with next_state, clocked_on, clear, preset, state names
        self.latch = False
        self.statetable = False
        self.clock_gate = None      # clock_gating_integrated_cell value
        self.gate_pins = []         # enable and test pins of a clock gate
        self.pin_kinds = {}

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flop:
            return "flop"
        if self.latch or self.statetable:
            return "sequential"
        if not self.outputs:
            return "physical"
        if len(self.outputs) > 1:
            return "multi_output"
        if any(function is None for function in self.outputs.values()):
            return "unknown"
        return "combinational"


def read_cells(path):
    with open(path) as source:
        top = parse(source.read())
    cells = {}
    for group in top.find("cell"):
        cell = Cell(group.args[0])
        cell.clock_gate = group.attributes.get("clock_gating_integrated_cell")
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction", "").strip('"')
            for name in pin.args:
                cell.pin_kinds[name] = direction
                if direction == "input":
                    cell.inputs.append(name)
                    if any(pin.attributes.get(key, "").strip('"') == "true"
                           for key in ("clock_gate_enable_pin", "clock_gate_test_pin")):
                        cell.gate_pins.append(name)
                elif direction == "output":
                    function = pin.attributes.get("function")
                    cell.outputs[name] = parse_function(function) if function else None
                    cell.texts[name] = function
                    if "state_function" in pin.attributes or "three_state" in pin.attributes:
                        cell.outputs[name] = None
        for flop in group.find("ff"):
            cell.texts.update({key: flop.attributes[key] for key in ("next_state", "clocked_on", "clear", "preset")
                               if key in flop.attributes})
            cell.flop = {
                "states": list(flop.args),
                "next_state": parse_function(flop.attributes["next_state"]),
                "clocked_on": parse_function(flop.attributes["clocked_on"]),
                "clear": parse_function(flop.attributes["clear"]) if "clear" in flop.attributes else None,
                "preset": parse_function(flop.attributes["preset"]) if "preset" in flop.attributes else None,
            }
        if group.find("latch") or group.find("ff_bank") or group.find("latch_bank"):
            cell.latch = True
        if group.find("statetable"):
            cell.statetable = True
        cells[cell.name] = cell
    return cells
