"""Layout settings read from a make configuration file, as make reads them."""

import os
import re


# The settings are read as make reads them: included files are followed, a ?= assignment
# keeps a value that is already set, by the environment too (PORTRAIT_ARRANGEMENT=A), and
# references are expanded when a value is read.
class MakeSettings:
    FUNCTIONS = {
        "dir": lambda words: " ".join((os.path.dirname(w) or ".") + "/" for w in words),
        "lastword": lambda words: words[-1] if words else "",
    }

    def __init__(self, path):
        self.values = {}
        self.files = []
        self.read(path)

    def read(self, path):
        self.files.append(path)
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if not line or re.match(r"export\s+\w+$", line):
                continue
            include = re.match(r"-?include\s+(.*)$", line)
            if include:
                for name in self.expand(include.group(1)).split():
                    self.read(name)
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*(\?|:|::|\+)?=\s*(.*)$", line)
            if not match:
                raise ValueError("%s: line not read: %s" % (path, line))
            name, operator, value = match.groups()
            if operator == "?":
                if name not in self.values and name not in os.environ:
                    self.values[name] = value
            elif operator in (":", "::"):
                self.values[name] = self.expand(value).replace("$", "$$")
            elif operator == "+":
                self.values[name] = (self.values.get(name, "") + " " + value).strip()
            else:
                self.values[name] = value

    def raw(self, name):
        if name == "MAKEFILE_LIST":
            return " ".join(self.files)
        if name in self.values:
            return self.values[name]
        if name in os.environ:
            return os.environ[name]
        raise KeyError(name)

    def expand(self, text):
        result = []
        index = 0
        while index < len(text):
            start = text.find("$", index)
            if start < 0:
                result.append(text[index:])
                break
            result.append(text[index:start])
            opening = text[start + 1:start + 2]
            if opening == "$":
                result.append("$")
                index = start + 2
            elif opening in ("(", "{"):
                closing = ")" if opening == "(" else "}"
                depth = 0
                for end in range(start + 1, len(text)):
                    depth += {opening: 1, closing: -1}.get(text[end], 0)
                    if depth == 0:
                        break
                if depth:
                    raise ValueError("unbalanced reference in %s" % text)
                result.append(self.reference(text[start + 2:end]))
                index = end + 1
            else:
                result.append(self.reference(opening))
                index = start + 2
        return "".join(result)

    def reference(self, inner):
        call = re.match(r"(\w+)\s+(.*)$", inner, re.S)
        if call:
            if call.group(1) not in self.FUNCTIONS:
                raise ValueError("make function %s is not read" % call.group(1))
            return self.FUNCTIONS[call.group(1)](self.expand(call.group(2)).split())
        return self.expand(self.raw(self.expand(inner)))

    def __getitem__(self, name):
        return self.expand(self.raw(name)).strip()

    def __contains__(self, name):
        return name in self.values or name in os.environ

    def get(self, name, default=None):
        return self[name] if name in self else default
