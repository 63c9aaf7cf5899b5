#!/usr/bin/env python3
import os
import struct
import sys
import zlib

# copies a PNG with a tEXt chunk after its header that names the generator and, given a
# stage report, the run's figures
source, target, note = sys.argv[1:4]
if len(sys.argv) > 4:
    figures = {}
    for line in open(sys.argv[4]):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    keys = ("setup_wns", "setup_tns", "hold_wns", "cells", "cell_area", "utilization")
    note += "; " + ", ".join(f"{key} {figures[key]}" for key in keys if key in figures)
    # the stage's digest beside its report names the exact run
    digest_file = os.path.join(os.path.dirname(sys.argv[4]), figures.get("stage", "") + ".hash")
    if os.path.isfile(digest_file):
        note += f"; stage {figures['stage']} digest {open(digest_file).read().strip()[:16]}"
data = open(source, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
    sys.exit(f"{source}: not a PNG")
header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
body = b"Comment\0" + note.encode()
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
open(target, "wb").write(data[:header_end] + chunk + data[header_end:])
