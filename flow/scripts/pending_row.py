import sys


def pending_row(path, key):
    """The reason of the open items' row with this key, or None; no list given reads as an empty one."""
    if path is None:
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


# As a command: print the row's reason and exit 0, or exit 1 when the list has no such row.
if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pending_row.py LIST KEY")
    reason = pending_row(sys.argv[1], sys.argv[2])
    if reason is None:
        sys.exit(1)
    print(reason)
