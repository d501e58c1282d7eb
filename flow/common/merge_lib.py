#!/usr/bin/env python3
# =============================================================================
# merge_lib.py   Merge Liberty files into one library
# =============================================================================
"""Usage: merge_lib.py NAME OUTPUT INPUT...

Yosys merges several -liberty files for ABC into a library that has lost its
inverter, and ABC then crashes, so synthesis gets one merged file instead.
"""

import re
import sys


def split_library(text):
    start = re.search(r"^\s*cell\s*\(", text, re.M).start()
    end = text.rstrip().rfind("}")
    return text[:start], text[start:end]


def main():
    name, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]

    header, _ = split_library(open(inputs[0]).read())
    header = re.sub(r"library\s*\(\s*\S+?\s*\)", f"library ({name})", header, count=1)

    with open(output, "w") as handle:
        handle.write(header)
        for path in inputs:
            handle.write(split_library(open(path).read())[1])
        handle.write("}\n")


if __name__ == "__main__":
    main()
