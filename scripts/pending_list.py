# Pending list reader of the own checks

import pathlib


def pending_keys(path):
    """Return the row keys of a pending list, the first word of each line, or None without the file."""
    path = pathlib.Path(path)
    if not path.is_file():
        return None
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}
