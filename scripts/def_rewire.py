#!/usr/bin/env python3
"""Moves instance pins between nets of a DEF, to make failing cases for the
checks that read a layout's connectivity. Each line of the edit file,
INSTANCE PIN OTHER_INSTANCE OTHER_PIN, with the names as the DEF
writes them, takes INSTANCE PIN off its net and
puts it on the net of OTHER_INSTANCE OTHER_PIN. Only the connections change;
the wires stay as they were. An edit that names a pin on no net fails."""
import argparse
import re
import sys


def pin_text(instance, pin):
    return r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)"


def net_spans(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    spans = []
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        spans.append((found.group(1), start + found.start(), start + found.end()))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("edits")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.edits) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]

    for edit in edits:
        if len(edit) != 4:
            print(f"bad edit: {' '.join(edit)}", file=sys.stderr)
            return 1
        instance, pin, source, source_pin = edit
        spans = net_spans(text)
        moved = target = None
        for name, begin, end in spans:
            body = text[begin:end]
            if moved is None and re.search(pin_text(instance, pin), body):
                moved = (name, begin, end)
            if target is None and re.search(pin_text(source, source_pin), body):
                target = (name, begin, end)
        if moved is None or target is None:
            print(f"no net on {instance} {pin} or on {source} {source_pin}", file=sys.stderr)
            return 1
        if moved[0] == target[0]:
            print(f"{instance} {pin} is on {target[0]} already", file=sys.stderr)
            return 1
        # the later net first, so that the earlier one's offsets hold
        connection = f" ( {instance} {pin} )"
        for name, begin, end in sorted([moved, target], key=lambda span: -span[1]):
            body = text[begin:end]
            if name == moved[0]:
                body = re.sub(r"\s*" + pin_text(instance, pin), "", body, count=1)
            else:
                head = re.match(r"\s*-\s+\S+", body)
                body = body[:head.end()] + connection + body[head.end():]
            text = text[:begin] + body + text[end:]
        print(f"{instance} {pin}: {moved[0]} -> {target[0]}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
