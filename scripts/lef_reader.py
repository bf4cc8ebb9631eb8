# LEF reader of the abstract checks

import os
import re

WORD = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')


def words_of(text_lines, first_line=1):
    """Return (line, word) pairs, keeping quoted strings whole and dropping comments."""
    words = []
    for line, text in enumerate(text_lines, first_line):
        for match in WORD.finditer(text):
            if match.group(0).startswith("#"):
                break
            words.append((line, match.group(0)))
    return words


class LefReader:
    """Walk the macros, pins, ports and obstructions of a LEF.

    A subclass converts numbers (value) and keeps shapes (shape). A statement that is in none of the sets
    below stops the read.
    """

    errors = "replace"
    top_statements = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
    top_lists = {"UNITS"}
    top_blocks = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
    unnamed_blocks = set()
    macro_statements = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK"}
    macro_geometry = {"OBS"}
    pin_statements = set()
    pin_prefixes = ()
    geometry_statements = {}
    unique_pins = False
    reads_vias = True

    # Message wording
    port_owner = "pin {name}"
    layer_error = "LAYER without a name in {owner}"
    iterate_error = "{keyword} ITERATE in {owner} is not read"

    def __init__(self, path, stop):
        self.path = path
        self.stop = stop
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        with open(path, errors=self.errors) as handle:
            self.words = words_of(handle)
        self.position = 0
        self.ignored = set()

    def value(self, word):
        raise NotImplementedError

    def unit(self, keyword, values):
        pass

    def shape(self, pin, owner, line, keyword, layer, values):
        raise NotImplementedError

    def take(self):
        if self.position >= len(self.words):
            self.stop(f"{self.path}: the file ends inside a statement")
        self.position += 1
        return self.words[self.position - 1]

    def rest(self):
        """Return the words up to the next ';'."""
        found = []
        while True:
            line, word = self.take()
            if word == ";":
                return found
            found.append(word)

    def close(self, name):
        line, word = self.take()
        if word != name:
            self.stop(f"{self.path}:{line}: 'END {word}' where 'END {name}' was expected")

    def statements(self):
        """Yield (line, keyword) of each statement up to a bare END."""
        while True:
            line, keyword = self.take()
            if keyword == "END":
                return
            yield line, keyword

    def number(self, line, word):
        try:
            return self.value(word)
        except ValueError:
            self.stop(f"{self.path}:{line}: '{word}' is not a number")

    def geometry(self, kind, pin, owner):
        """Read LAYER, RECT, POLYGON and VIA statements up to a bare END."""
        layer = None
        for line, keyword in self.statements():
            values = self.rest()
            if keyword == "LAYER":
                layer = values[0] if values else self.stop(f"{self.path}:{line}: "
                                                           + self.layer_error.format(owner=owner))
                continue
            if keyword in self.geometry_statements.get(kind, ()):
                self.ignored.add(f"{kind} {keyword}")
                continue
            if keyword == "VIA" and not self.reads_vias:
                self.stop(f"{self.path}:{line}: {owner} has a VIA shape, which this check does not size")
            if keyword not in ("RECT", "POLYGON", "VIA"):
                self.stop(f"{self.path}:{line}: unexpected statement '{keyword}' in {owner}")
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                self.stop(f"{self.path}:{line}: " + self.iterate_error.format(keyword=keyword, owner=owner))
            self.shape(pin, owner, line, keyword, layer, values)

    def read_pin(self, name):
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        for line, keyword in self.statements():
            if keyword == "PORT":
                self.geometry("PORT", pin, self.port_owner.format(name=name))
                continue
            values = self.rest()
            if keyword == "DIRECTION" and values:
                pin["direction"] = " ".join(values)
            elif keyword == "USE" and len(values) == 1:
                pin["use"] = values[0]
            elif keyword in self.pin_statements or keyword.startswith(self.pin_prefixes):
                self.ignored.add(keyword)
            else:
                self.stop(f"{self.path}:{line}: unexpected statement '{keyword}' in pin {name}")
        self.close(name)
        return pin

    def read_macro(self, name):
        macro = {"name": name, "size": None, "origin": (0, 0), "pins": []}
        pin_names = set()
        for line, keyword in self.statements():
            if keyword == "PIN":
                pin_name = self.take()[1]
                if self.unique_pins and pin_name in pin_names:
                    self.stop(f"{self.path}: pin {pin_name} is defined twice")
                pin_names.add(pin_name)
                macro["pins"].append(self.read_pin(pin_name))
                continue
            if keyword in self.macro_geometry:
                self.ignored.add(keyword)
                self.geometry(keyword, None, f"the {keyword} of {name}")
                continue
            values = self.rest()
            if keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
                macro["size"] = (self.number(line, values[0]), self.number(line, values[2]))
            elif keyword == "ORIGIN" and len(values) == 2:
                macro["origin"] = (self.number(line, values[0]), self.number(line, values[1]))
            elif keyword in self.macro_statements:
                self.ignored.add(keyword)
            else:
                self.stop(f"{self.path}:{line}: unexpected statement '{keyword}' in MACRO {name}")
        self.close(name)
        return macro

    def read(self):
        """Return the macros of the file in their order."""
        macros = []
        while self.position < len(self.words):
            line, keyword = self.take()
            if keyword == "END":
                self.close("LIBRARY")
                break
            if keyword in self.top_statements:
                self.rest()
            elif keyword in self.top_lists:
                for _, statement in self.statements():
                    values = self.rest()
                    if keyword == "UNITS":
                        self.unit(statement, values)
                self.close(keyword)
            elif keyword in self.top_blocks:
                # Skip tech blocks up to their own END
                self.ignored.add(keyword)
                name = keyword if keyword in self.unnamed_blocks else self.take()[1]
                while not (self.take()[1] == "END" and self.take()[1] == name):
                    pass
            elif keyword == "MACRO":
                macros.append(self.read_macro(self.take()[1]))
            else:
                self.stop(f"{self.path}:{line}: unexpected statement '{keyword}'")
        return macros
