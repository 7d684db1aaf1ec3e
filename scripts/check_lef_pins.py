#!/usr/bin/env python3
# ==============================================================================
# check_lef_pins.py           A LEF abstract's outline and pins against another
# ==============================================================================
"""Holds a LEF abstract to the outline and pins of a reference abstract, so
that one layout drops into the other's slot. OBS and the macro's name may
differ."""

import argparse
import math
import sys

TOLERANCE_UM = 0.0005
# Slack on the tolerance for the binary fraction of a decimal difference: a
# difference of exactly 0.0005 um passes, one of 0.001 um (a database unit)
# does not.
EPSILON = 1e-9

# Statements of a PIN, beside PORT, that this check reads; a pin's antenna
# figures belong to its layout and are read but not compared.
PIN_COMPARED = ("DIRECTION", "USE", "SHAPE")
PIN_IGNORED = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def statements(line):
    """The statements of a line: lists of words, each with whether a ';' ends it."""
    words = line.split("#", 1)[0].replace(";", " ; ").split()
    result, current = [], []
    for word in words:
        if word == ";":
            result.append((current, True))
            current = []
        else:
            current.append(word)
    if current:
        result.append((current, False))
    return result


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{word}' is not a finite number")
    return value


class Macro:
    """The one MACRO of a LEF: outline and pins with their PORT shapes."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.size = None
        self.klass = None
        self.origin = None
        self.pins = {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        macros = []
        index = 0
        while index < len(lines):
            for words, _ in statements(lines[index]):
                if words and words[0] == "MACRO":
                    macros.append(index + 1)
            index += 1
        if not macros:
            raise CheckError(f"{path} has no MACRO")
        if len(macros) > 1:
            raise CheckError(f"{path} has {len(macros)} MACROs (lines {', '.join(map(str, macros))}), not one")
        self._macro(lines, macros[0] - 1)
        if self.size is None:
            raise CheckError(f"MACRO {self.name} in {path} has no SIZE")
        if not self.pins:
            raise CheckError(f"MACRO {self.name} in {path} has no PIN")

    def where(self, index):
        return f"{self.path} line {index + 1}"

    def single(self, lines, index, context):
        """The one statement of a block line: its words and whether a ';' ends it."""
        found = statements(lines[index])
        if len(found) > 1:
            raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' in {context}: "
                             f"more than one statement on the line")
        return found[0] if found else ([], False)

    def _macro(self, lines, index):
        words, ended = self.single(lines, index, "the MACRO line")
        if len(words) != 2 or ended:
            raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' as 'MACRO name'")
        self.name = words[1]
        index += 1
        while index < len(lines):
            for words, ended in statements(lines[index]):
                keyword = words[0] if words else None
                if keyword == "END":
                    if words[1:] != [self.name]:
                        raise CheckError(f"{self.where(index)}: '{lines[index].strip()}' inside MACRO {self.name}")
                    return
                if keyword in ("PIN", "OBS"):
                    if len(statements(lines[index])) != 1 or ended:
                        raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' "
                                         f"in MACRO {self.name}")
                    index = self._pin(lines, index) if keyword == "PIN" else self._obstructions(lines, index)
                    break
                if keyword in ("SIZE", "CLASS", "ORIGIN"):
                    self._outline(words, ended, index)
            else:
                index += 1
        raise CheckError(f"MACRO {self.name} in {self.path} has no 'END {self.name}'")

    def _outline(self, words, ended, index):
        keyword = words[0]
        where = self.where(index)
        if not ended:
            raise CheckError(f"{where}: {keyword} has no ';'")
        if getattr(self, {"CLASS": "klass"}.get(keyword, keyword.lower())) is not None:
            raise CheckError(f"{where}: a second {keyword} in MACRO {self.name}")
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise CheckError(f"{where}: cannot read '{' '.join(words)}' as 'SIZE width BY height'")
            self.size = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN":
            if len(words) != 3:
                raise CheckError(f"{where}: cannot read '{' '.join(words)}' as 'ORIGIN x y'")
            self.origin = (number(words[1], where), number(words[2], where))
        else:
            if len(words) < 2:
                raise CheckError(f"{where}: CLASS without a class")
            self.klass = " ".join(words[1:])

    def _obstructions(self, lines, index):
        """Skips an OBS block, which may differ; returns the line after its END."""
        start = index
        index += 1
        while index < len(lines):
            for words, _ in statements(lines[index]):
                if words and words[0] == "END":
                    if len(words) == 1:
                        return index + 1
                    raise CheckError(f"{self.where(index)}: '{lines[index].strip()}' inside the OBS of "
                                     f"line {start + 1}")
            index += 1
        raise CheckError(f"the OBS at {self.where(start)} has no END")

    def _pin(self, lines, index):
        """Reads a PIN block; returns the line after its END."""
        start = index
        words, _ = self.single(lines, index, f"MACRO {self.name}")
        if len(words) != 2:
            raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' as 'PIN name'")
        name = words[1]
        if name in self.pins:
            raise CheckError(f"{self.where(index)}: a second PIN {name}")
        pin = {"ports": []}
        index += 1
        while index < len(lines):
            words, ended = self.single(lines, index, f"PIN {name}")
            keyword = words[0] if words else None
            if keyword is None:
                index += 1
                continue
            if keyword == "END":
                if words[1:] != [name] or ended:
                    raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' in PIN {name}")
                break
            if keyword == "PORT":
                if len(words) != 1 or ended:
                    raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' in PIN {name}")
                index = self._port(lines, index, name, pin)
                continue
            if keyword in PIN_COMPARED or keyword in PIN_IGNORED:
                if not ended or len(words) < 2:
                    raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' in PIN {name}")
                if keyword in PIN_COMPARED:
                    if keyword in pin:
                        raise CheckError(f"{self.where(index)}: a second {keyword} in PIN {name}")
                    pin[keyword] = " ".join(words[1:])
                index += 1
                continue
            raise CheckError(f"{self.where(index)}: cannot read '{lines[index].strip()}' in PIN {name}")
        else:
            raise CheckError(f"PIN {name} at {self.where(start)} has no 'END {name}'")
        if not pin["ports"]:
            raise CheckError(f"PIN {name} at {self.where(start)} has no PORT")
        self.pins[name] = pin
        return index + 1

    def _port(self, lines, index, name, pin):
        """Reads a PORT block into the pin; returns the line after its END."""
        start = index
        shapes = []
        layer, on_layer = None, 0
        index += 1
        while index < len(lines):
            words, ended = self.single(lines, index, f"a PORT of PIN {name}")
            keyword = words[0] if words else None
            text = lines[index].strip()
            where = self.where(index)
            if keyword is None:
                pass
            elif keyword == "END" and len(words) == 1 and not ended:
                if not shapes:
                    raise CheckError(f"the PORT of PIN {name} at {self.where(start)} has no shape")
                if not on_layer:
                    raise CheckError(f"{where}: LAYER {layer} of PIN {name} has no shape")
                pin["ports"].append(shapes)
                return index + 1
            elif keyword == "LAYER" and len(words) == 2 and ended:
                if layer is not None and not on_layer:
                    raise CheckError(f"{where}: LAYER {layer} of PIN {name} has no shape")
                layer, on_layer = words[1], 0
            elif keyword == "RECT" and len(words) == 5 and ended:
                if layer is None:
                    raise CheckError(f"{where}: RECT of PIN {name} before any LAYER")
                x1, y1, x2, y2 = (number(word, where) for word in words[1:])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                on_layer += 1
            else:
                raise CheckError(f"{where}: cannot read '{text}' in a PORT of PIN {name}")
            index += 1
        raise CheckError(f"the PORT of PIN {name} at {self.where(start)} has no END")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def close(a, b):
    return len(a) == len(b) and all(abs(x - y) <= TOLERANCE_UM + EPSILON for x, y in zip(a, b))


def same_shape(a, b):
    return a[0] == b[0] and close(a[1], b[1])


def show(values):
    return " ".join(f"{value:g}" for value in values)


def show_shape(shape):
    return f"{shape[0]} RECT {show(shape[1])}"


def unmatched(reference, candidate):
    """Shapes of each list with no equal in the other, matched one to one."""
    left = list(candidate)
    missing = []
    for shape in reference:
        for position, other in enumerate(left):
            if same_shape(shape, other):
                del left[position]
                break
        else:
            missing.append(shape)
    return missing, left


def compare_pin(name, reference, candidate, ref_label, lef_label):
    faults = []
    for keyword in PIN_COMPARED:
        want, have = reference.get(keyword), candidate.get(keyword)
        if want != have:
            faults.append(f"pin {name}: {keyword} {have or '(none)'} in {lef_label}, "
                          f"{want or '(none)'} in {ref_label}")
    want = sorted(shape for port in reference["ports"] for shape in port)
    have = sorted(shape for port in candidate["ports"] for shape in port)
    missing, extra = unmatched(want, have)
    for shape, other in zip(missing, extra):
        if shape[0] == other[0]:
            faults.append(f"pin {name}: {show_shape(other)} in {lef_label}, {show_shape(shape)} in {ref_label} "
                          f"(moved or resized)")
        else:
            faults.append(f"pin {name}: {show_shape(other)} in {lef_label}, {show_shape(shape)} in {ref_label} "
                          f"(another layer)")
    for shape in missing[len(extra):]:
        faults.append(f"pin {name}: {show_shape(shape)} of {ref_label} is missing from {lef_label}")
    for shape in extra[len(missing):]:
        faults.append(f"pin {name}: {show_shape(shape)} in {lef_label} is not in {ref_label}")
    if not missing and not extra:
        # The same shapes: then the same PORTs, each matched whole.
        ports = list(candidate["ports"])
        grouped = len(ports) == len(reference["ports"])
        for port in reference["ports"]:
            for position, other in enumerate(ports):
                if len(port) == len(other) and unmatched(port, other) == ([], []):
                    del ports[position]
                    break
            else:
                grouped = False
        if not grouped:
            faults.append(f"pin {name}: its shapes lie in {len(candidate['ports'])} PORT(s) in {lef_label}, "
                          f"{len(reference['ports'])} in {ref_label}, grouped otherwise")
    return faults


def compare(reference, candidate, ref_label, lef_label):
    faults = []
    if not close(reference.size, candidate.size):
        faults.append(f"SIZE {candidate.size[0]:g} BY {candidate.size[1]:g} in {lef_label}, "
                      f"{reference.size[0]:g} BY {reference.size[1]:g} in {ref_label}")
    if reference.klass != candidate.klass:
        faults.append(f"CLASS {candidate.klass or '(none)'} in {lef_label}, {reference.klass or '(none)'} in {ref_label}")
    want, have = reference.origin or (0.0, 0.0), candidate.origin or (0.0, 0.0)
    if not close(want, have):
        faults.append(f"ORIGIN {show(have)} in {lef_label}, {show(want)} in {ref_label}")
    for name in sorted(set(reference.pins) - set(candidate.pins)):
        faults.append(f"pin {name} of {ref_label} is missing from {lef_label}")
    for name in sorted(set(candidate.pins) - set(reference.pins)):
        faults.append(f"pin {name} in {lef_label} is not in {ref_label}")
    for name in sorted(set(reference.pins) & set(candidate.pins)):
        faults.extend(compare_pin(name, reference.pins[name], candidate.pins[name], ref_label, lef_label))
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--reference", required=True, help="LEF whose MACRO's outline and pins are wanted")
    parser.add_argument("--lef", required=True, help="LEF to hold to them")
    args = parser.parse_args(argv)

    macros = []
    for path in (args.reference, args.lef):
        try:
            macros.append(Macro(path))
        except (CheckError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL: {error}")
            print(f"check_lef_pins: FAIL, cannot read {path}")
            return 1
    reference, candidate = macros
    faults = compare(reference, candidate, args.reference, args.lef)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_lef_pins: FAIL, {len(faults)} difference(s) from {args.reference}'s outline and pins "
              f"(MACRO {candidate.name} against MACRO {reference.name})")
        return 1
    print(f"check_lef_pins: PASS, {len(reference.pins)} pins equal to {args.reference}'s outline and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
