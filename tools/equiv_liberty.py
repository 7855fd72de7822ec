import gzip
import re
import sys

KNOWN_KEYS = {
    "clocked_on",
    "next_state",
    "clear",
    "preset",
    "clear_preset_var1",
    "clear_preset_var2",
    "power_down_function",
}

SWAPPED_KEYS = {
    "clear": "preset",
    "preset": "clear",
    "clear_preset_var1": "clear_preset_var2",
    "clear_preset_var2": "clear_preset_var1",
}

# The kit's QN flops keep the complement of D as their state, ff (IQN,IQNN),
# so the checker takes every flop for the complement of its register. The
# copy names the state the other way round, with the same pins and functions.
GROUP = re.compile(r"(\n(\s+)ff \(IQN,IQNN\) \{)(.*?)(\n\2\})", re.S)
ATTRIBUTE = re.compile(r'^(\s+)(\w+) : ("?)([^";]*)("?);$')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


def rewrite_group(match):
    lines = []
    for line in match.group(3).split("\n"):
        if not line.strip():
            lines.append(line)
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute or attribute.group(2) not in KNOWN_KEYS:
            sys.exit(f"unexpected line in a flop's state group: {line.strip()}")
        indent, key, quote, value, _ = attribute.groups()
        if key == "next_state":
            value = f"!({value})"
        key = SWAPPED_KEYS.get(key, key)
        lines.append(f"{indent}{key} : {quote}{value}{quote};")
    head = match.group(1).replace("ff (IQN,IQNN)", "ff (IQNN,IQN)")
    return head + "\n".join(lines) + match.group(4)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text, count = GROUP.subn(rewrite_group, read(source))
    if count == 0:
        sys.exit(f"{source}: no flop keeps its complement, nothing to copy")
    if "ff (IQN,IQNN)" in text:
        sys.exit(f"{source}: a state group was left as it was")
    write(target, text)
    print(f"{target}: {count} flops")


if __name__ == "__main__":
    main()
