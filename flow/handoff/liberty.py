import re

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
            return
        position = match.end()
        string, mark, word = match.groups()
        if string is not None:
            yield ("value", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("value", word)


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("the file ends inside a group")
        token = stream[position]
        if expected is not None and token != ("mark", expected):
            raise LibertyError(f"expected '{expected}' and found '{token[1]}' (token {position})")
        position += 1
        return token

    def statements(group):
        while position < len(stream) and stream[position] != ("mark", "}"):
            kind, word = take()
            if kind != "value":
                raise LibertyError(f"unexpected '{word}' (token {position})")
            following = take()
            if following == ("mark", ":"):
                value = []
                while stream[position] != ("mark", ";"):
                    value.append(take()[1])
                take(";")
                group.attributes[word] = " ".join(value)
            elif following == ("mark", "("):
                arguments = []
                while stream[position] != ("mark", ")"):
                    token = take()
                    if token != ("mark", ","):
                        arguments.append(token[1])
                take(")")
                if position < len(stream) and stream[position] == ("mark", "{"):
                    take("{")
                    child = Group(word, arguments)
                    statements(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ("mark", ";"):
                        take(";")
                    group.attributes.setdefault(word, arguments)
            else:
                raise LibertyError(f"unexpected '{following[1]}' after '{word}' (token {position})")

    root = Group("file", [])
    statements(root)
    if position != len(stream):
        raise LibertyError(f"unexpected '{stream[position][1]}' at the top level")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups in the file")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def pins(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found.extend(group.children("pin"))
    return found


def interpolate(index, values, point):
    """Linear between the points of one index, and along the end segments beyond them."""
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{len(index)} index points and {len(values)} values")
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (point - low) / (high - low)


def lookup(table, *point):
    """A table's value at a point (one coordinate for each of its indexes), as the timer interpolates it: linear
    between its points and along the end segments beyond them; a scalar table ignores the point."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise LibertyError(f"{table.kind}: {len(values)} values without an index")
        return values[0]
    first = numbers(table.attributes["index_1"])
    if "index_2" not in table.attributes:
        if len(point) != 1:
            raise LibertyError(f"{table.kind}: a table of one index looked up at {len(point)} coordinates")
        return interpolate(first, values, point[0])
    second = numbers(table.attributes["index_2"])
    if len(point) != 2:
        raise LibertyError(f"{table.kind}: a table of two indexes looked up at {len(point)} coordinates")
    if len(values) != len(first) * len(second):
        raise LibertyError(f"{table.kind}: {len(values)} values for {len(first)} by {len(second)} index points")
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], point[1])
            for row in range(len(first))]
    return interpolate(first, rows, point[0])
