# ===========================================================================
# netlist.py : flat gate-level Verilog reader for own checks
# ===========================================================================
"""Reads a flat structural netlist into instances and nets."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read(path):
    """Return (module name, {instance: (cell, {pin: net})}) of the last module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+([^\s(;]+)[^;]*;(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ValueError(f"{path}: no module found")
    name, body = modules[-1]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        cell, instance, pins = match.groups()
        instances[instance] = (cell, dict(PIN.findall(pins)))
    return name, instances
