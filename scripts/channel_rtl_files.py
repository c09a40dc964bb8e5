#!/usr/bin/env python3
"""RTL file list of a module"""

import pathlib
import re
import sys


def main():
    top = sys.argv[1]
    rtl = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "rtl")
    known = {path.stem: path for path in rtl.glob("zae_*.sv")}
    if top not in known:
        sys.exit(f"channel_rtl_files: {rtl}/{top}.sv is missing")

    # Follow every name of another RTL file. This relies on one module per file.
    found = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.append(name)
        text = re.sub(r"/\*.*?\*/", "", known[name].read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\bzae_\w+\b", text))):
            if word in known and word not in found:
                pending.append(word)

    # print packages first
    packages = sorted(n for n in found if n.endswith("_pkg"))
    modules = sorted(n for n in found if not n.endswith("_pkg"))
    print(" ".join(str(known[n].resolve()) for n in packages + modules))


if __name__ == "__main__":
    main()
