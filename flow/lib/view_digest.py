# Digests of the hand-off views

import hashlib
import re
import struct
import sys
from pathlib import Path


# Zero the dates of the library and structure headers, which the stream writer sets to the time of the run
def gds_bytes(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if record in (0x0102, 0x0502):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(data)


# Name each table template by its content and sort the templates apart from the cells, since the model
# writer numbers and orders templates in no fixed way
def liberty_bytes(path):
    text = path.read_text()
    template = re.compile(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", re.S)
    names = {}
    for match in template.finditer(text):
        body = " ".join(match.group(2).split())
        names[match.group(1)] = "t" + hashlib.sha256(body.encode()).hexdigest()[:12]
    blocks = sorted(f"lu_table_template({names[match.group(1)]}) {{{' '.join(match.group(2).split())}}}"
                    for match in template.finditer(text))
    text = template.sub("", text)
    text = re.sub(r"\((\w+)\)", lambda match: f"({names.get(match.group(1), match.group(1))})", text)
    return ("\n".join(blocks) + "\n" + text).encode()


# Blank the parasitics' date line, which the extractor sets to the time of the run
def spef_bytes(path):
    return re.sub(rb"^\*DATE .*$", b"*DATE", path.read_bytes(), count=1, flags=re.M)


# Sort the constraint lines, which the writer gives in no fixed order
def sdc_bytes(path):
    return "\n".join(sorted(path.read_text().splitlines())).encode()


def digest(path):
    if path.suffix == ".gds":
        data, how = gds_bytes(path), "dates zeroed"
    elif path.suffix == ".lib":
        data, how = liberty_bytes(path), "templates by content"
    elif path.suffix == ".spef":
        data, how = spef_bytes(path), "date blanked"
    elif path.suffix == ".sdc":
        data, how = sdc_bytes(path), "lines sorted"
    else:
        data, how = path.read_bytes(), "bytes"
    return hashlib.sha256(data).hexdigest(), how


# Print one line for each file of the folders given
for folder in sys.argv[1:]:
    files = sorted(Path(folder).glob("*"))
    if not files:
        print(f"view-digest: no files in {folder}")
        sys.exit(1)
    for path in files:
        value, how = digest(path)
        print(f"{value}  {path}  ({how})")
