#!/usr/bin/env python3
# Splice of routed ECO nets into a DEF

import argparse
import os
import re
import sys
import time

WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
VIA_REFERENCE = re.compile(r"\)\s+([A-Za-z_][^\s()*;]*)")
NOT_VIAS = {"RECT", "NEW", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}
started = time.time()


def report(message):
    print(f"eco_splice: {message} ({time.time() - started:.1f} s)", flush=True)


def fail(message):
    print(f"eco_splice: FAIL {message}", flush=True)
    sys.exit(1)


class Layout:
    """A DEF cut into the text before NETS, the NETS entries by name, and the text after them."""

    def __init__(self, path):
        self.path = path
        head = []
        tail = []
        self.entries = {}
        self.count = None
        with open(path) as file:
            lines = iter(enumerate(file, 1))
            for number, line in lines:
                match = re.match(r"NETS (\d+) ;", line)
                if match:
                    self.count = int(match.group(1))
                    self.header = line
                    break
                head.append(line)
            if self.count is None:
                fail(f"{path} has no NETS section")
            entry = []
            for number, line in lines:
                if not entry:
                    if line.startswith("END NETS"):
                        tail.append(line)
                        break
                    fields = line.split()
                    if len(fields) < 2 or fields[0] != "-":
                        fail(f"{path}:{number}: unparsed line in NETS: {line.strip()[:80]}")
                    name = fields[1]
                entry.append(line)
                if line.rstrip().endswith(";"):
                    if name in self.entries:
                        fail(f"{path}:{number}: net {name} appears twice")
                    self.entries[name] = "".join(entry)
                    entry = []
            else:
                fail(f"{path} ends inside the NETS section")
            tail.extend(line for number, line in lines)
        self.head = "".join(head)
        self.tail = "".join(tail)
        if self.count != len(self.entries):
            fail(f"{path}: NETS says {self.count} nets, the section holds {len(self.entries)}")
        report(f"read {path}: {len(self.entries)} nets")

    def text(self):
        return self.head + self.header + "".join(self.entries.values()) + self.tail


def connections(entry):
    """Tokens of an entry ahead of its wiring: name, pins and attributes."""
    return WIRING.split(entry, maxsplit=1)[0].replace(";", " ").split()


def pin_count(entry):
    tokens = connections(entry)
    return sum(1 for index, token in enumerate(tokens) if token == "(" and index + 3 < len(tokens)
               and tokens[index + 3] == ")")


def via_references(text):
    return {name for name in VIA_REFERENCE.findall(text) if name not in NOT_VIAS}


def section(text, keyword):
    """Body of one DEF section, or nothing if the text has none."""
    match = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}\b", text, re.DOTALL | re.MULTILINE)
    return match.group(1) if match else ""


def compare_text(name, ours, theirs, where):
    if ours == theirs:
        return
    ours_lines = ours.split("\n")
    theirs_lines = theirs.split("\n")
    number = next((index for index, (a, b) in enumerate(zip(ours_lines, theirs_lines)) if a != b),
                  min(len(ours_lines), len(theirs_lines)))
    keywords = [line.split()[0] for line in ours_lines[:number + 1] if re.match(r"[A-Z]+\b", line)]
    fail(f"{name} differs from {where} at line {number + 1} of the part compared, "
         f"in section {keywords[-1] if keywords else 'start'}")


def main():
    parser = argparse.ArgumentParser(description="Splice the wiring of changed nets into a DEF and check the result")
    parser.add_argument("--patched", required=True, help="DEF with the ECO's connectivity, before routing")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--output", required=True, help="DEF to write")
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    arguments = parser.parse_args()

    # Read the changed nets
    changed = []
    with open(arguments.nets) as file:
        for number, line in enumerate(file, 1):
            name = line.strip()
            if not name:
                continue
            if len(name.split()) != 1:
                fail(f"{arguments.nets}:{number}: not one net name: {name}")
            if name in changed:
                fail(f"{arguments.nets}:{number}: net {name} listed twice")
            changed.append(name)
    if not changed:
        fail(f"{arguments.nets} lists no net")
    listed = set(changed)
    report(f"{len(changed)} changed nets in {arguments.nets}")

    # Check the changed nets against the patched layout
    patched = Layout(arguments.patched)
    missing = [name for name in changed if name not in patched.entries]
    if missing:
        fail(f"changed nets not in {arguments.patched}: {' '.join(missing)}")

    # Check the scratch layout: same nets and pins, regular wiring on the changed nets alone
    routed = Layout(arguments.routed)
    if set(routed.entries) != set(patched.entries):
        fail(f"{arguments.routed} holds other nets than {arguments.patched}")
    wired = sorted(name for name, entry in routed.entries.items() if name not in listed and WIRING.search(entry))
    if wired:
        fail(f"{len(wired)} nets that are not listed have regular wiring in {arguments.routed}, "
             f"first {' '.join(wired[:5])}")
    rewired = sorted(name for name, entry in routed.entries.items()
                     if connections(entry) != connections(patched.entries[name]))
    if rewired:
        fail(f"{len(rewired)} nets have other pins or attributes in {arguments.routed} than in {arguments.patched}, "
             f"first {' '.join(rewired[:5])}")
    report(f"{arguments.routed}: every net with the pins of {arguments.patched}, "
           f"regular wiring on changed nets alone")
    known_vias = set(re.findall(r"^\s*-\s+(\S+)", section(patched.head, "VIAS"), re.MULTILINE)) \
        | via_references(section(patched.head, "SPECIALNETS")) | via_references("".join(patched.entries.values()))
    for name in changed:
        if name not in routed.entries:
            fail(f"changed net {name} is not in {arguments.routed}")
        entry = routed.entries[name]
        pins = pin_count(entry)
        if pins >= 2 and not WIRING.search(entry):
            fail(f"net {name} with {pins} pins has no wiring in {arguments.routed}")
        unknown = via_references(WIRING.split(entry, maxsplit=1)[-1]) - known_vias if WIRING.search(entry) else set()
        if unknown:
            fail(f"net {name} uses vias that {arguments.patched} does not define: {' '.join(sorted(unknown))}")
        report(f"{name}: {pins} pins, {entry.count(chr(10))} lines of wiring")

    # Write the patched layout with the routed entries
    # It goes under a temporary name, so that a failed check leaves no output under the final one.
    for name in changed:
        patched.entries[name] = routed.entries[name]
    partial = arguments.output + ".part"
    with open(partial, "w") as file:
        file.write(patched.text())
    report(f"wrote {partial}")
    del patched
    routed.entries = {name: routed.entries[name] for name in changed}
    routed.head = routed.tail = ""

    # Read the output back and compare every other part with the patched layout
    written = Layout(partial)
    original = Layout(arguments.patched)
    compare_text(partial, written.head, original.head, arguments.patched)
    compare_text(partial, written.header + written.tail, original.header + original.tail, arguments.patched)
    if list(written.entries) != list(original.entries):
        fail(f"{partial} holds other nets or another order than {arguments.patched}")
    differing = [name for name in written.entries if written.entries[name] != original.entries[name]]
    held = [name for name in differing if name not in listed]
    if held:
        fail(f"{len(held)} nets that are not listed differ from {arguments.patched}, first {' '.join(held[:5])}")
    wrong = [name for name in changed if written.entries[name] != routed.entries[name]]
    if wrong:
        fail(f"changed nets not as routed in {partial}: {' '.join(wrong)}")
    report(f"{len(original.entries) - len(differing)} nets and every other section equal to {arguments.patched}, "
           f"{len(differing)} changed nets rewired")
    del original

    # Compare with the layout before the ECO
    start = Layout(arguments.start)
    compare_text(partial, written.head, start.head, arguments.start)
    compare_text(partial, written.tail, start.tail, arguments.start)
    lost = [name for name in start.entries if name not in written.entries]
    if lost:
        fail(f"{len(lost)} nets of {arguments.start} are gone, first {' '.join(lost[:5])}")
    added = [name for name in written.entries if name not in start.entries and name not in listed]
    if added:
        fail(f"{len(added)} new nets are not listed, first {' '.join(added[:5])}")
    edited = [name for name in start.entries if name not in listed and written.entries[name] != start.entries[name]]
    if edited:
        fail(f"{len(edited)} nets that are not listed differ from {arguments.start}, first {' '.join(edited[:5])}")
    new = sum(1 for name in changed if name not in start.entries)
    report(f"every section and {len(start.entries) - len(listed) + new} nets equal to {arguments.start}, "
           f"{new} new nets")
    os.replace(partial, arguments.output)
    report(f"PASS, {arguments.output} written")


if __name__ == "__main__":
    main()
