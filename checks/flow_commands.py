#!/usr/bin/env python3
# Commands of the flow scripts that OpenROAD lacks

import re
import subprocess
import sys

COMMAND = re.compile(r"(?:^\s*|\[\s*|;\s*|\{\s*)([A-Za-z_:][\w:]*)")


def main():
    known_path, router_path = sys.argv[1:3]
    files = sys.argv[3:]
    known = set(open(known_path).read().split())
    router = set(open(router_path).read().split()) - known
    if len(known) < 1000 or not router:
        print(f"commands: FAIL, command lists too short ({len(known)} in {known_path}, {len(router)} router-only)")
        return 1

    # Look for every router-only command at the head of a command, outside comments.
    found = []
    for path in files:
        for number, line in enumerate(open(path), 1):
            if line.lstrip().startswith("#"):
                continue
            for match in COMMAND.finditer(line):
                word = match.group(1).lstrip(":")
                if word in router:
                    found.append(f"{path}:{number}: {word}")
    print(f"commands: {len(files)} scripts read, {len(known)} OpenROAD commands, {len(router)} router-only")
    for item in found:
        print(f"commands: router-only command {item}")
    if found:
        print(f"commands: FAIL, {len(found)} router-only commands outside tools/")
        return 1
    print("commands: PASS, every command outside tools/ is OpenROAD's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
