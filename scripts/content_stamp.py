#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(sys.argv[2:]):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    value = digest.hexdigest() + "\n"
    # Rewrite only on a change of content, because a fresh checkout gives every
    # source a new date and the stages behind the stamp must not redo themselves.
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
