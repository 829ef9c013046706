#!/usr/bin/env python3
"""RTL copy with the reset of one register removed"""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl_list", help="file list of the RTL")
    parser.add_argument("output", help="folder for the copy, which gets its own files.f")
    parser.add_argument("module_file", help="name of the listed file that holds the register")
    parser.add_argument("register", help="register whose reset assignment is removed")
    args = parser.parse_args()

    # copy every listed file, each path as given or else relative to the list
    base = os.path.dirname(args.rtl_list)
    os.makedirs(args.output, exist_ok=True)
    copies = []
    for line in open(args.rtl_list):
        entry = line.split("//")[0].split("#")[0].strip()
        if not entry:
            continue
        source = entry if os.path.isfile(entry) else os.path.join(base, entry)
        if not os.path.isfile(source):
            sys.exit(f"missing: {entry}, listed in {args.rtl_list}")
        copy = os.path.join(args.output, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    with open(os.path.join(args.output, "files.f"), "w") as listing:
        listing.write("\n".join(copies) + "\n")

    # drop the register's assignment from the first reset branch that has one
    target = os.path.join(args.output, os.path.basename(args.module_file))
    if target not in copies:
        sys.exit(f"{args.module_file} is not in {args.rtl_list}")
    text = open(target).read()
    assignment = re.compile(r"\b%s\s*<=\s*[^;]*;" % re.escape(args.register))
    for branch in re.finditer(r"if\s*\(\s*(reset|!\s*rst_n|~\s*rst_n)\s*\)(.*?)\belse\b", text, re.S):
        found = assignment.search(text, branch.start(2), branch.end(2))
        if found:
            text = text[:found.start()] + text[found.end():]
            open(target, "w").write(text)
            print(f"{target}: removed '{found[0]}' from the reset branch")
            return
    sys.exit(f"no reset assignment of {args.register} found in {target}")


if __name__ == "__main__":
    main()
