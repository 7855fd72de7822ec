#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model"]


# paths into the copy, so that the copy's design.json serves from the project's root
def relocate(path, out):
    if path.split("/", 1)[0] in COPIED:
        return str(out / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("patches", nargs="*", type=Path)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, args.out / folder)
    shutil.copy("design.json", args.out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(args.out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"FAIL {patch}: does not apply")

    design_file = args.out / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [relocate(path, args.out) for path in design["files"]]
    design["inc"] = [relocate(path, args.out) for path in design["inc"]]
    design["bench"]["files"] = [relocate(path, args.out) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [relocate(path, args.out) for path in design["bench"]["inc"]]
    design["model"] = relocate(design["model"], args.out)
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL design.json names missing files: {' '.join(missing)}")
    print(f"{args.out}: {len(args.patches)} patches applied")


if __name__ == "__main__":
    main()
