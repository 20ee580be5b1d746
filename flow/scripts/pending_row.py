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

