"""Keys of signoff/pending and the last line of a project check."""

import sys


def keys(path, check):
    """The list's keys. A list that cannot be read fails the check, since
    no miss could then be told apart from a listed one."""
    found = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    found.add(words[0])
    except OSError as error:
        print(f"{check} FAIL: cannot read the pending list {path}: {error}")
        sys.exit(1)
    return found


def closing(check, failed, opened):
    """The verdict line and exit status. A miss that the list holds gives
    OPEN and exit 0, so that it may land, and any other miss gives FAIL."""
    if failed:
        line = f"{check} FAIL " + ", ".join(failed)
        if opened:
            line += " (open: " + ", ".join(opened) + ")"
        return line, 1
    if opened:
        return f"{check} OPEN " + ", ".join(opened), 0
    return f"{check} PASS", 0
