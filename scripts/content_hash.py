#!/usr/bin/env python3
import hashlib
import os
import sys


def main(arguments):
    if len(arguments) < 2 or "--" not in arguments:
        print("usage: content_hash.py STAMP [SETTING...] -- FILE...", file=sys.stderr)
        return 2
    stamp = arguments[0]
    split = arguments.index("--")
    settings, files = arguments[1:split], arguments[split + 1:]

    digest = hashlib.sha256()
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for path in files:
        try:
            with open(path, "rb") as handle:
                content = handle.read()
        except OSError as error:
            print(f"content hash: input {path} of {os.path.basename(stamp)}: {error.strerror}",
                  file=sys.stderr)
            return 1
        digest.update(b"file\0" + path.encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    line = digest.hexdigest() + "\n"

    # the stamp keeps its date unless the inputs changed, so make redoes only what they feed
    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return 0
    except OSError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(line)
    os.replace(stamp + ".new", stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
