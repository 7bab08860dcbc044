"""Cells of a placed DEF with their LEF sizes, without reading the wiring."""

import gzip
import re


class CannotRun(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CannotRun(str(error))


def read_masters(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CannotRun("%s: macro %s has no SIZE or CLASS" % (path, match.group(1)))
            masters[match.group(1)] = {
                "class": " ".join(kind.group(1).split()),
                "area": float(size.group(1)) * float(size.group(2)),
            }
    if not masters:
        raise CannotRun("no macro in %s" % " ".join(paths))
    return masters


def read_def(path):
    """Units, die and the components as (name, master) pairs."""
    units = None
    die = None
    components = []
    expected = None
    inside = False
    statement = ""
    with open_text(path) as stream:
        for line in stream:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise CannotRun("%s: component not understood: %r" % (path, statement.strip()))
                components.append((match.group(1).replace("\\", ""), match.group(2)))
                statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
    if units is None or die is None:
        raise CannotRun("%s has no UNITS or DIEAREA" % path)
    if expected is None or len(components) != expected:
        raise CannotRun("%s: %s components read of %s" % (path, len(components), expected))
    return {"units": units, "die": [value / units for value in die], "components": components}

