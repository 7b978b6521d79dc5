#!/usr/bin/env python3
"""Prefixed copy of an RTL tree"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.MULTILINE)
MACRO = re.compile(r"`(?:define|ifdef|ifndef|elsif|undef)\s+(\w+)")


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module and package name prefixed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--list", required=True, type=pathlib.Path, help="file list to write, package first")
    parser.add_argument("--plant", action="append", nargs=3, default=[], metavar=("FILE", "OLD", "NEW"),
                        help="replace text that occurs exactly once in one file, before the prefix")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="define a macro of the tree, prefixed, in the file list")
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

    # Pass on the defines of macros that the tree reads, prefixed
    # Macros are global to the simulation, so each version gets its own names,
    # and a tree that does not read a macro is left at its own setting.
    macros = sorted({name for text in sources.values() for name in MACRO.findall(text)})
    defines = []
    for define in args.define:
        name = define.split("=", 1)[0]
        if name in macros:
            defines.append(f"+define+{args.prefix}{define}")
            print(f"prefix_rtl: defined {args.prefix}{define}")
        else:
            print(f"prefix_rtl: {name} is not read by this tree, not defined")

    # Rename every declared name and macro as a whole word
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    macro_pattern = re.compile(r"(`(?:(?:define|ifdef|ifndef|elsif|undef)\s+)?)(" + "|".join(map(re.escape, macros)) + r")\b")
    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = args.out / (args.prefix + path.name)
        text = pattern.sub(lambda match: args.prefix + match.group(1), text)
        if macros:
            text = macro_pattern.sub(lambda match: match.group(1) + args.prefix + match.group(2), text)
        target.write_text(text)
        written.append(target)

    # List packages ahead of the modules that import them
    package = re.compile(r"^\s*package\b", re.MULTILINE)
    written.sort(key=lambda target: (not package.search(target.read_text()), target.name))
    args.list.write_text("".join(f"{line}\n" for line in defines + written))
    print(f"prefix_rtl: {len(written)} files, {len(names)} names and {len(macros)} macros prefixed {args.prefix} in {args.out}")


if __name__ == "__main__":
    main()
