#!/usr/bin/env python3
"""Replaces one piece of text in a source file, which must hold it exactly once."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mutate_source.py FILE TEXT REPLACEMENT")
    path, text, replacement = sys.argv[1:]
    if text == replacement:
        sys.exit("mutate_source: the replacement is the text itself")

    with open(path) as handle:
        source = handle.read()
    count = source.count(text)
    if count != 1:
        sys.exit(f"mutate_source: {path} holds '{text}' {count} times, not once")

    line = source[:source.index(text)].count("\n") + 1
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))
    print(f"mutate_source: {path} line {line}: '{text}' became '{replacement}'")


if __name__ == "__main__":
    main()
