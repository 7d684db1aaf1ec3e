#!/usr/bin/env python3
# ==============================================================================
# rename_view.py              Cell name of a GDS, netlist or SPEF view
# ==============================================================================
"""Gives the top cell of a GDS, netlist or SPEF view another name and changes
nothing else.

Usage: rename_view.py {gds,verilog,spef} IN OUT --from NAME --to NAME

A layout of ame_top other than ame_top itself hands its views off under the
layout's own name, so that one chip library can hold both blocks, while the
database and the sign-off keep the module name ame_top. Each kind is renamed
where the name stands, and the rest of the file is copied byte for byte:

  gds      the STRNAME of the one top structure (LIBNAME and every other
           record, the time stamps among them, stay as they are)
  verilog  the name of the one module
  spef     the *DESIGN line of the header

The file must hold NAME where it is expected, and no cell of the new name.
Where the two names are equal, the view is checked and copied unchanged.
OUT may be IN.
"""

import argparse
import os
import re
import shutil
import struct
import sys
import tempfile

# GDS record types
GDS_STRNAME = 0x06
GDS_SNAME = 0x12
GDS_ENDLIB = 0x04
GDS_ASCII = 0x06

# The SPEF header ends before the name map, the ports or the first net.
SPEF_HEADER_LINES = 40


class RenameError(Exception):
    pass


def unchanged(source, target):
    """The view keeps its name: a copy, or nothing where OUT is IN."""
    if os.path.abspath(source) != os.path.abspath(target):
        shutil.copyfile(source, target)


def write_atomic(path, chunks):
    """Writes the chunks to a file beside PATH and moves it over PATH."""
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".rename_")
    mask = os.umask(0)
    os.umask(mask)
    os.chmod(temporary, 0o666 & ~mask)
    try:
        with os.fdopen(handle, "wb") as stream:
            for chunk in chunks:
                stream.write(chunk)
        os.replace(temporary, path)
    except BaseException:
        if os.path.exists(temporary):
            os.remove(temporary)
        raise


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
def gds_records(data):
    """Yields (offset, length, record type, data type) of each record."""
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise RenameError(f"GDS record at byte {position} is cut off")
        length, kind, data_type = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise RenameError(f"GDS record at byte {position} has length {length}")
        yield position, length, kind, data_type
        position += length
        if kind == GDS_ENDLIB:
            break
    if position < len(data) and data[position:].strip(b"\0"):
        raise RenameError(f"GDS has {len(data) - position} bytes after ENDLIB")


def gds_string(data, offset, length):
    return data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")


def gds_string_record(kind, text):
    body = text.encode("ascii")
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HBB", 4 + len(body), kind, GDS_ASCII) + body


def rename_gds(source, target, old, new):
    with open(source, "rb") as stream:
        data = stream.read()
    structures, references, named = [], set(), []
    for offset, length, kind, _ in gds_records(data):
        if kind == GDS_STRNAME:
            name = gds_string(data, offset, length)
            structures.append(name)
            if name == old:
                named.append((offset, length))
        elif kind == GDS_SNAME:
            references.add(gds_string(data, offset, length))
    tops = [name for name in structures if name not in references]
    if tops != [old]:
        raise RenameError(f"{source}: top structures {tops[:4]}, wanted {old} alone")
    if len(named) != 1:
        raise RenameError(f"{source}: {len(named)} structures named {old}")
    if new == old:
        unchanged(source, target)
        return f"top structure {old} of {len(structures)}"
    if new in structures:
        raise RenameError(f"{source}: a structure is already named {new}")
    offset, length = named[0]
    write_atomic(target, [data[:offset], gds_string_record(GDS_STRNAME, new), data[offset + length:]])
    return f"top structure {old} of {len(structures)}"


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
MODULE = re.compile(r"^(\s*module\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)", re.M)


def rename_verilog(source, target, old, new):
    with open(source, "rb") as stream:
        text = stream.read().decode("ascii")
    modules = list(MODULE.finditer(text))
    names = [match.group(2).strip() for match in modules]
    if names != [old]:
        raise RenameError(f"{source}: modules {names[:4]}, wanted {old} alone")
    if new == old:
        unchanged(source, target)
        return f"module {old}"
    if re.search(rf"(?<![\w$\\]){re.escape(new)}(?![\w$])", text):
        raise RenameError(f"{source}: the name {new} already stands in the netlist")
    match = modules[0]
    text = text[:match.start(2)] + new + text[match.end(2):]
    write_atomic(target, [text.encode("ascii")])
    return f"module {old}"


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
def rename_spef(source, target, old, new):
    with open(source, "rb") as stream:
        header = []
        found = None
        for index in range(SPEF_HEADER_LINES):
            line = stream.readline()
            if not line:
                break
            if line.startswith(b"*DESIGN ") and found is None:
                name = line[len(b"*DESIGN "):].strip().strip(b'"').decode("ascii")
                if name != old:
                    raise RenameError(f"{source}: *DESIGN {name}, wanted {old}")
                line = f'*DESIGN "{new}"'.encode("ascii") + line[len(line.rstrip(b"\r\n")):]
                found = index
            elif line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
                header.append(line)
                break
            header.append(line)
        if found is None:
            raise RenameError(f"{source}: no *DESIGN line in the header")
        if new == old:
            unchanged(source, target)
            return f"*DESIGN {old}"

        def chunks():
            yield b"".join(header)
            while True:
                chunk = stream.read(1 << 22)
                if not chunk:
                    break
                yield chunk

        # Where OUT is IN, the rest is read on while the copy is written
        # beside it.
        write_atomic(target, chunks())
    return f"*DESIGN {old}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("kind", choices=["gds", "verilog", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from", dest="old", required=True, help="the name in the view")
    parser.add_argument("--to", dest="new", required=True, help="the cell name of the view")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", args.new):
        parser.error(f"--to {args.new}: a cell name is a plain identifier")
    rename = {"gds": rename_gds, "verilog": rename_verilog, "spef": rename_spef}[args.kind]
    try:
        what = rename(args.source, args.target, args.old, args.new)
    except (RenameError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"rename_view: {error}")
    verb = "kept" if args.old == args.new else f"renamed {args.new}"
    print(f"rename_view: {os.path.basename(args.target)}: {what} {verb}")


if __name__ == "__main__":
    main()
