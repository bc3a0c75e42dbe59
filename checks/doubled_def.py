#!/usr/bin/env python3
# Copy of a DEF whose logic cells all appear twice

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"doubled def: no COMPONENTS section in {source}")

# Repeat every component under a new name, and keep the count line true.
entries = re.findall(r"^ *- .*?;\n", section.group(2), re.M | re.S)
copies = [re.sub(r"^( *- )(\S+)", r"\1\2_copy", entry, count=1) for entry in entries]
body = "".join(entries + copies)
doubled = text[:section.start()] + f"COMPONENTS {2 * len(entries)} ;\n" + body + text[section.end(2):]
open(target, "w").write(doubled)
print(f"doubled def: {len(entries)} components of {source} written twice to {target}")
