# =============================================================================
# netlist.py : strict reader of flat structural Verilog netlists
# =============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


class Netlist:
    # Escaped net names keep their backslash, so that a scalar named like a bit of a vector stays apart

    def __init__(self, path):
        self.path = path
        self.module = None
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []
        self._tokens = list(self._tokenize(open(path).read()))
        self._position = 0
        self._parse()
        del self._tokens

    # =========================================================================
    # Tokens
    # =========================================================================

    def _tokenize(self, text):
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise NetlistError(f"{self.path}:{line}: unparsed text {text[position:position + 40]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment", "attribute"):
                yield kind, value, line
            line += value.count("\n")
            position = match.end()

    def _peek(self):
        if self._position >= len(self._tokens):
            return None, None, self._tokens[-1][2] if self._tokens else 0
        return self._tokens[self._position]

    def _next(self):
        token = self._peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self._position += 1
        return token

    def _expect(self, value):
        kind, text, line = self._next()
        if text != value or kind not in ("symbol", "name"):
            raise NetlistError(f"{self.path}:{line}: expected {value!r}, found {text!r}")

    def _identifier(self):
        kind, text, line = self._next()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {text!r}")
        return text

    def _integer(self):
        kind, text, line = self._next()
        if kind != "number":
            raise NetlistError(f"{self.path}:{line}: expected a number, found {text!r}")
        return int(text)

    # =========================================================================
    # Statements
    # =========================================================================

    def _parse(self):
        self._expect("module")
        self.module = self._identifier()
        self._expect("(")
        while self._peek()[1] != ")":
            self._identifier()
            if self._peek()[1] == ",":
                self._next()
        self._expect(")")
        self._expect(";")

        while True:
            kind, text, line = self._peek()
            if text == "endmodule" and kind == "name":
                self._next()
                break
            if kind == "name" and text in DECLARATIONS:
                self._declaration()
            elif kind == "name" and text == "assign":
                self._assign()
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at {text!r}")
        if self._peek()[0] is not None:
            raise NetlistError(f"{self.path}:{self._peek()[2]}: text after endmodule")

        # Verilog gives nets and instances one name space, so simulators refuse a name used for both
        shared = sorted(self.nets.intersection(instance.name for instance in self.instances))
        if shared:
            raise NetlistError(f"{self.path}: {len(shared)} names are both a net and an instance, "
                               f"first {shared[0]}")

    def _declaration(self):
        kind, keyword, line = self._next()
        bits = None
        if self._peek()[1] == "[":
            self._next()
            msb = self._integer()
            self._expect(":")
            lsb = self._integer()
            self._expect("]")
            bits = (msb, lsb)
        while True:
            name = self._identifier()
            self.nets.add(name.lstrip("\\"))
            if keyword != "wire":
                self.directions[name] = keyword
            if bits is not None:
                self.ranges[name] = bits
            separator = self._next()[1]
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}:{line}: unparsed declaration of {name}")

    def _assign(self):
        line = self._next()[2]
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}:{line}: assignment of {len(source)} bits to {len(target)}")
        self.assigns.extend(zip(target, source))

    def _instance(self):
        cell = self._identifier()
        line = self._peek()[2]
        name = self._identifier().lstrip("\\")
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            self._expect(".")
            pin = self._identifier()
            self._expect("(")
            pins[pin] = self._expression() if self._peek()[1] != ")" else []
            self._expect(")")
            if self._peek()[1] == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances.append(Instance(cell, name, pins, line))

    # =========================================================================
    # Expressions, as lists of bits (most significant first)
    # =========================================================================

    def _expression(self):
        kind, text, line = self._peek()
        if text == "{":
            self._next()
            bits = []
            while True:
                bits.extend(self._expression())
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}:{line}: unparsed concatenation")
        if kind == "constant":
            self._next()
            return self._constant(text, line)
        name = self._identifier()
        if self._peek()[1] == "[":
            self._next()
            msb = self._integer()
            lsb = msb
            if self._peek()[1] == ":":
                self._next()
                lsb = self._integer()
            self._expect("]")
            return [bit_name(name, index) for index in _span(msb, lsb)]
        if name in self.ranges:
            return [bit_name(name, index) for index in _span(*self.ranges[name])]
        return [bit_name(name)]

    def _constant(self, text, line):
        width, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        if base != "b":
            if any(digit in "xz" for digit in digits):
                raise NetlistError(f"{self.path}:{line}: unknown digits in {text}")
            digits = format(int(digits, {"h": 16, "d": 10}[base]), "b")
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit for digit in digits]


def _span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def is_constant(bit):
    return bit.startswith("1'b")
