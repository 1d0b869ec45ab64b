#!/usr/bin/env python3
"""Copy a Murphi model with some constants changed; LIVENESS=0 drops its liveness properties."""

import re
import sys


def main():
    source, target, *settings = sys.argv[1:]
    text = open(source).read()
    for setting in settings:
        name, value = setting.split("=")
        if name == "LIVENESS":
            if value == "0":
                text = re.sub(r"^liveness .*?;\n", "", text, flags=re.M | re.S)
            continue
        text, count = re.subn(rf"^  {name}: \d+;", f"  {name}: {value};", text, flags=re.M)
        if count != 1:
            sys.exit(f"variant: constant {name} not found in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
