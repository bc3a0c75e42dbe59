# Components of a DEF

import re

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def components(path):
    """Give every component of a DEF as a dict of name, master, status, x, y and orientation."""
    found = []
    declared = None
    units = None
    statement = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.append(line.strip())

            # A component may span lines and ends at its semicolon.
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not head:
                raise ValueError(f"{path}:{number}: unread component '{text}'")
            placement = PLACEMENT.search(text)
            status, x, y, orientation = placement.groups() if placement else ("UNPLACED", None, None, None)
            found.append({
                "name": head.group(1),
                "master": head.group(2),
                "status": status,
                "x": int(x) if x is not None else None,
                "y": int(y) if y is not None else None,
                "orientation": orientation,
            })
        else:
            if declared is None:
                raise ValueError(f"{path} has no COMPONENTS section")
            raise ValueError(f"{path} ends inside its COMPONENTS section")
    if statement:
        raise ValueError(f"{path}: unfinished component '{' '.join(statement)}'")
    if len(found) != declared:
        raise ValueError(f"{path} declares {declared} components but holds {len(found)}")
    return units, found
