import re
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+)
  | (?P<mark>[()\[\]{},;:.=#'])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "parameter"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def instance_masters(path):
    """Instance counts by master for each module of a structural netlist."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    current = None
    statement = []
    for kind, value, line in tokens(text, path):
        if kind == "name" and value == "endmodule":
            if current is None or statement:
                raise NetlistError(f"{path}:{line}: endmodule out of place")
            current = None
            continue
        if value != ";":
            statement.append((kind, value, line))
            continue
        if not statement:
            continue
        first_kind, first, first_line = statement[0]
        if first == "module":
            if current is not None or len(statement) < 2:
                raise NetlistError(f"{path}:{first_line}: module header out of place")
            current = statement[1][1]
            modules[current] = Counter()
        elif current is None:
            raise NetlistError(f"{path}:{first_line}: statement outside a module")
        elif first in DECLARATIONS:
            pass
        elif (len(statement) >= 3 and first_kind in ("name", "escaped")
              and statement[1][0] in ("name", "escaped") and statement[2][1] == "("):
            modules[current][first] += 1
        else:
            raise NetlistError(f"{path}:{first_line}: cannot read the statement starting {first!r}")
        statement = []
    if current is not None or statement:
        raise NetlistError(f"{path}: ends inside a module")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def module_masters(path, module):
    modules = instance_masters(path)
    if module not in modules:
        raise NetlistError(f"{path}: no module {module} (found {', '.join(sorted(modules))})")
    if not modules[module]:
        raise NetlistError(f"{path}: module {module} has no instances")
    return modules[module]


class Report:
    """Figures of one check, one a line: NAME value limit PASS|FAIL."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def figure(self, name, value, limit, ok):
        verdict = "PASS" if ok else "FAIL"
        if not ok:
            self.failures += 1
        line = f"{name} {value} {limit} {verdict}"
        self.lines.append(line)
        print(line)

    def abort(self, reason):
        self.lines.append(f"input - - FAIL {reason}")
        print(f"input - - FAIL {reason}")
        self.write()
        raise SystemExit(1)

    def write(self):
        import os
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")

    def close(self):
        self.write()
        print(f"report: {self.path}")
        if self.failures:
            print(f"{self.failures} figures failed")
            raise SystemExit(1)
