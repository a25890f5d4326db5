#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ("rtl", "tb", "model")
GENERATED = ("*.c", "*_checker", "__pycache__", "*.pyc")


def fail(message):
    print(f"eco source: {message}", file=sys.stderr)
    sys.exit(1)


def patched(path, source):
    if Path(path).parts[0] in FOLDERS and not path.startswith("tb/models/"):
        return str(source / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("patches", nargs="*", type=Path)
    arguments = parser.parse_args()

    source = arguments.out
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, source / folder, ignore=shutil.ignore_patterns(*GENERATED))
    shutil.copy("design.json", source / "design.json")

    for patch in arguments.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(source)],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco source: applied {patch}")
    rejects = sorted(str(path) for path in source.rglob("*.rej"))
    if rejects:
        fail(f"rejected hunks in {rejects[0]}")

    # the tests and the macro models stay where they are
    design = json.load(open(source / "design.json"))
    design["files"] = [patched(path, source) for path in design["files"]]
    design["bench"]["files"] = [patched(path, source) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"], source)
    arguments.design.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
