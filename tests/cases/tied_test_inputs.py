#!/usr/bin/env python3
"""Copy of a netlist with the skid spare gate's test enable, or every scan input, tied low."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("tie", choices=["spare-gate-enable", "scan-inputs"])
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = Path(args.source).read_text()
if args.tie == "spare-gate-enable":
    pin = re.compile(r"(\\u_ingress/u_spare_gate/u_icg\s+\([^;]*?\.SE\()[^()]*(\))")
else:
    pin = re.compile(r"(\.SI\()[^()]*(\))")
text, count = pin.subn(r"\g<1>1'b0\g<2>", text)
if count == 0 or (args.tie == "spare-gate-enable" and count != 1):
    sys.exit(f"FAIL {count} pins tied in {args.source}")
print(f"{count} pins tied low in {args.target}")
Path(args.target).write_text(text)
