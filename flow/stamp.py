#!/usr/bin/env python3
import hashlib
import os
import sys


def main():
    target = sys.argv[1]
    lines = []
    for word in sys.argv[2:]:
        if "=" in word and not os.path.exists(word):
            lines.append(f"setting {word}")
            continue
        digest = hashlib.sha256()
        with open(word, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {word}")
    text = "\n".join(lines) + "\n"

    if os.path.exists(target):
        with open(target) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
