# ------------------------------------------------------------
# content_key.py : stage key from input contents and settings
# ------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import tempfile


def file_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def entry_names(lines):
    names = {}
    section = None
    for line in lines:
        if line.startswith("# "):
            section = line[2:]
        elif section == "inputs":
            names[line] = os.path.basename(line.split("  ", 1)[-1])
        else:
            names[line] = line.split("=", 1)[0]
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Write a key file from the MD5 of each input and the value of each setting; "
                    "the file is rewritten only when its content changes.")
    parser.add_argument("key", help="key file")
    parser.add_argument("--files", nargs="*", default=[], metavar="FILE", help="input files, in order")
    parser.add_argument("--values", nargs="*", default=[], metavar="NAME=VALUE", help="settings, in order")
    parser.add_argument("--dry-run", action="store_true",
                        help="make -n or -q: a missing input removes the key instead of failing")
    args = parser.parse_args()

    # Inputs
    lines = ["# inputs"]
    for path in args.files:
        if not os.path.isfile(path):
            if args.dry_run:
                if os.path.exists(args.key):
                    os.remove(args.key)
                print(f"key {args.key}: no {path} yet, key removed", file=sys.stderr)
                return 0
            state = "is not a file" if os.path.exists(path) else "is missing"
            print(f"key {args.key}: input {path} {state}", file=sys.stderr)
            return 1
        lines.append(f"{file_digest(path)}  {path}")

    # Settings
    lines.append("# settings")
    for value in args.values:
        if "=" not in value:
            print(f"key {args.key}: setting '{value}' is not NAME=VALUE", file=sys.stderr)
            return 1
        lines.append(value)
    text = "\n".join(lines) + "\n"

    # Rewrite on a change only
    try:
        with open(args.key) as stream:
            previous = stream.read()
    except FileNotFoundError:
        previous = None
    if text == previous:
        return 0
    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    handle, scratch = tempfile.mkstemp(dir=os.path.dirname(args.key) or ".", prefix=".key.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(scratch, 0o644)
    os.replace(scratch, args.key)

    if previous is None:
        print(f"key {args.key}: written")
    else:
        names = entry_names(previous.splitlines())
        names.update(entry_names(lines))
        changed = set(previous.splitlines()) ^ set(lines)
        names = sorted({names[line] for line in changed})
        print(f"key {args.key}: changed ({', '.join(names)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
