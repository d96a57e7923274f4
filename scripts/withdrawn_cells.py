# ============================================================================
# withdrawn_cells.py : release B withdrawn cells in databases and netlists
# ============================================================================

import os
import re
import sys
import traceback

import odb

WITHDRAWN_CELLS = ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1")
DATABASE_SUFFIXES = (".odb",)
NETLIST_SUFFIXES = (".v", ".vg")
EXAMPLES = 3

failures = []


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- database
def database_cells(path):
    """Master name of every instance in the database."""
    database = odb.dbDatabase.create()
    # read_db aborts the whole process on a file that is not a database,
    # which ends the check with a non-zero status and no report.
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise NetlistError(f"{path}: holds no design")
    return [(inst.getMaster().getName(), inst.getName()) for inst in block.getInsts()]


# ---------------------------------------------------------------- netlist tokens
TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<directive>`\w+[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
DECLARATION_WORDS = {"wire", "reg", "signed"}
DIRECTIVES = {"timescale", "default_nettype"}
# A statement that starts with one of these is behavioural code or a gate
# primitive, so it is not a cell instance of a gate-level netlist.
KEYWORDS = {
    "always", "and", "assign", "begin", "buf", "bufif0", "bufif1", "case", "casex", "casez", "cmos", "deassign",
    "default", "defparam", "disable", "else", "end", "endcase", "endfunction", "endgenerate", "endmodule",
    "endprimitive", "endspecify", "endtable", "endtask", "event", "for", "force", "forever", "fork", "function",
    "generate", "genvar", "if", "initial", "inout", "input", "integer", "join", "localparam", "macromodule",
    "module", "nand", "nmos", "nor", "not", "notif0", "notif1", "or", "output", "parameter", "pmos", "primitive",
    "pulldown", "pullup", "rcmos", "real", "realtime", "reg", "release", "repeat", "rnmos", "rpmos", "rtran",
    "rtranif0", "rtranif1", "signed", "specify", "specparam", "supply0", "supply1", "table", "task", "time", "tran",
    "tranif0", "tranif1", "tri", "tri0", "tri1", "triand", "trior", "trireg", "wait", "wand", "while", "wire", "wor",
    "xnor", "xor",
}


class Token:
    def __init__(self, kind, text, line):
        self.kind, self.text, self.line = kind, text, line

    @property
    def identifier(self):
        """Name with the escape removed where it was not needed, so that
        \\sg13g2_inv_1 and sg13g2_inv_1 name the same cell."""
        if self.kind == "escaped" and re.fullmatch(r"[A-Za-z_][\w$]*", self.text[1:]):
            return self.text[1:]
        return self.text

    def __repr__(self):
        return self.text


def tokens_of(text, path):
    line, position, tokens = 1, 0, []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


# ---------------------------------------------------------------- netlist statements
class Statement:
    def __init__(self, tokens, path):
        self.tokens, self.path, self.index = tokens, path, 0

    def error(self, reason):
        text = " ".join(t.text for t in self.tokens)
        text = text if len(text) <= 100 else text[:97] + "..."
        raise NetlistError(f"{self.path}:{self.tokens[0].line}: {reason}: {text}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, *texts, kinds=()):
        token = self.peek()
        if token is None or not (token.text in texts or token.kind in kinds):
            self.error(f"expected {' or '.join(texts + kinds)}")
        self.index += 1
        return token

    def at(self, *texts):
        token = self.peek()
        return token is not None and token.kind == "symbol" and token.text in texts

    def done(self):
        return self.index == len(self.tokens)

    def name(self):
        token = self.take(kinds=("name", "escaped"))
        if token.kind == "name" and token.text in KEYWORDS:
            self.error(f"keyword {token.text} where a name belongs")
        return token

    def range(self):
        self.take("[")
        self.take(kinds=("number",))
        if self.at(":"):
            self.take(":")
            self.take(kinds=("number",))
        self.take("]")

    def expression(self):
        """Net, bit or part select, constant or concatenation."""
        if self.at("{"):
            self.take("{")
            self.expression()
            while self.at(","):
                self.take(",")
                self.expression()
            self.take("}")
        elif self.peek() is not None and self.peek().kind == "number":
            self.take(kinds=("number",))
        else:
            self.name()
            while self.at("["):
                self.range()

    def declaration(self):
        self.index += 1
        while self.peek() is not None and self.peek().text in DECLARATION_WORDS:
            self.index += 1
        if self.at("["):
            self.range()
        self.name()
        while self.at(","):
            self.take(",")
            self.name()

    def assignment(self):
        self.index += 1
        while True:
            self.expression()
            self.take("=")
            self.expression()
            if not self.at(","):
                break
            self.take(",")

    def connections(self):
        self.take("(")
        if self.at("."):
            while True:
                self.take(".")
                self.take(kinds=("name", "escaped"))
                self.take("(")
                if not self.at(")"):
                    self.expression()
                self.take(")")
                if not self.at(","):
                    break
                self.take(",")
        elif not self.at(")"):
            self.expression()
            while self.at(","):
                self.take(",")
                self.expression()
        self.take(")")

    def instances(self):
        """Cell name and the instance names of one instantiation."""
        cell = self.name()
        if self.at("#"):
            self.take("#")
            depth = 0
            while True:
                token = self.take(kinds=("name", "escaped", "number", "symbol"))
                depth += {"(": 1, ")": -1}.get(token.text, 0)
                if depth == 0:
                    break
        names = []
        while True:
            names.append(self.name().text)
            if self.at("["):
                self.range()
            self.connections()
            if not self.at(","):
                break
            self.take(",")
        return cell.identifier, names


def netlist_cells(path):
    """Cell name and instance name of every instance in every module."""
    with open(path, encoding="utf-8") as handle:
        tokens = tokens_of(handle.read(), path)
    cells, modules, index = [], 0, 0
    while index < len(tokens):
        token = tokens[index]
        if token.kind == "directive":
            if token.text[1:].split()[0] not in DIRECTIVES:
                raise NetlistError(f"{path}:{token.line}: unsupported directive {token.text}")
            index += 1
            continue
        if token.text != "module":
            raise NetlistError(f"{path}:{token.line}: {token.text} outside a module")

        # header up to its semicolon
        depth = 0
        while index < len(tokens) and not (tokens[index].text == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[index].text, 0)
            index += 1
        if index == len(tokens):
            raise NetlistError(f"{path}:{token.line}: module header without an end")
        index += 1
        modules += 1

        # body, one statement to each semicolon
        while True:
            if index == len(tokens):
                raise NetlistError(f"{path}:{token.line}: module without endmodule")
            if tokens[index].text == "endmodule":
                index += 1
                break
            start = index
            while index < len(tokens) and tokens[index].text != ";":
                index += 1
            if index == len(tokens):
                raise NetlistError(f"{path}:{tokens[start].line}: statement without a semicolon")
            statement = Statement(tokens[start:index], path)
            index += 1
            first = statement.peek()
            if first is None:
                raise NetlistError(f"{path}:{tokens[start].line}: empty statement")
            if first.kind == "name" and first.text in DECLARATIONS:
                statement.declaration()
            elif first.kind == "name" and first.text == "assign":
                statement.assignment()
            elif first.kind in ("name", "escaped") and first.text not in KEYWORDS:
                cell, names = statement.instances()
                cells.extend((cell, name) for name in names)
            else:
                statement.error("unclassified statement")
            if not statement.done():
                statement.error(f"unexpected {statement.peek().text}")
    if modules == 0:
        raise NetlistError(f"{path}: no module")
    return cells


# ---------------------------------------------------------------- main
try:
    paths = sys.argv[1:]
    if not paths:
        raise SystemExit("usage: withdrawn_cells.py DATABASE.odb|NETLIST.v ...")
    for path in paths:
        try:
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: file not found")
            if os.path.getsize(path) == 0:
                raise NetlistError(f"{path}: file is empty")
            if path.endswith(DATABASE_SUFFIXES):
                kind, cells = "database", database_cells(path)
            elif path.endswith(NETLIST_SUFFIXES):
                kind, cells = "netlist", netlist_cells(path)
            else:
                raise NetlistError(f"{path}: neither a database ({', '.join(DATABASE_SUFFIXES)}) "
                                   f"nor a netlist ({', '.join(NETLIST_SUFFIXES)})")
        except NetlistError as error:
            failures.append(str(error))
            continue
        if not cells:
            failures.append(f"{path}: holds no instances")
            continue

        print(f"withdrawn_cells: {path} ({kind}, {len(cells)} instances)")
        for withdrawn in WITHDRAWN_CELLS:
            names = sorted(name for cell, name in cells if cell == withdrawn)
            shown = ", ".join(names[:EXAMPLES]) + (", ..." if len(names) > EXAMPLES else "")
            print(f"withdrawn_cells:   {withdrawn:22s} {len(names):6d}" + (f"  ({shown})" if names else ""))
            if names:
                failures.append(f"{path}: {len(names)} instance{'' if len(names) == 1 else 's'} of {withdrawn}")
except SystemExit as error:
    failures.append(str(error))
except Exception:
    failures.append("check could not run:\n" + traceback.format_exc())

for failure in failures:
    print(f"withdrawn_cells: FAIL {failure}")
print(f"withdrawn_cells: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
