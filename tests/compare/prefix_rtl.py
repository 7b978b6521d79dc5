#!/usr/bin/env python3
"""Prefixed copy of an RTL tree"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module and package name prefixed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--list", required=True, type=pathlib.Path, help="file list to write, package first")
    parser.add_argument("--plant", action="append", nargs=3, default=[], metavar=("FILE", "OLD", "NEW"),
                        help="replace text that occurs exactly once in one file, before the prefix")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    # Read the sources and collect their declared names
    sources = {path: path.read_text() for path in args.files}
    names = sorted({name for text in sources.values() for name in DECLARATION.findall(text)})
    if not names:
        sys.exit("prefix_rtl: FAIL, no module or package declared")

    # Plant the requested edits, each exactly once
    for file_name, old, new in args.plant:
        matches = [path for path in sources if path.name == file_name]
        if len(matches) != 1 or sources[matches[0]].count(old) != 1:
            sys.exit(f"prefix_rtl: FAIL, '{old}' is not found exactly once in {file_name}")
        sources[matches[0]] = sources[matches[0]].replace(old, new)
        print(f"prefix_rtl: planted in {file_name}: {new.strip()}")

    # Rename every declared name as a whole word
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = args.out / (args.prefix + path.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)

    # List packages ahead of the modules that import them
    package = re.compile(r"^\s*package\b", re.MULTILINE)
    written.sort(key=lambda target: (not package.search(target.read_text()), target.name))
    args.list.write_text("".join(f"{target}\n" for target in written))
    print(f"prefix_rtl: {len(written)} files, {len(names)} names prefixed {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
