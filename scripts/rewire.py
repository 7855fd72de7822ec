#!/usr/bin/env python3
import argparse
import re
import sys


# where the net on one pin of an instance lies in the netlist text
def pin_span(text, instance, pin):
    header = re.search(r"^\s*\w+\s+" + re.escape("\\" + instance) + r"\s+\(", text, re.M)
    if header is None:
        header = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s+\(", text, re.M)
    if header is None:
        raise KeyError(f"no instance {instance}")
    end = text.index(");", header.end())
    found = re.compile(r"\." + re.escape(pin) + r"\(([^)]*)\)").search(text, header.end(), end)
    if found is None:
        raise KeyError(f"{instance} has no pin {pin}")
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # each edit: INSTANCE PIN takes the net of OTHER_INSTANCE OTHER_PIN
    with open(args.edits) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    for edit in edits:
        if len(edit) != 4:
            print(f"bad edit: {' '.join(edit)}", file=sys.stderr)
            return 1
        instance, pin, source, source_pin = edit
        try:
            start, end = pin_span(text, source, source_pin)
            net = text[start:end]
            start, end = pin_span(text, instance, pin)
        except KeyError as error:
            print(error.args[0], file=sys.stderr)
            return 1
        print(f"{instance} {pin}: {text[start:end].strip()} becomes {net.strip()}")
        text = text[:start] + net + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
