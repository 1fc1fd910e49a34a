"""Lists the instances of the ECO's DEF that the released DEF does not have, fill left out.
Usage: new_cells.py RELEASED_DEF ECO_DEF OUT"""

import re
import sys


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit("error: %s has no COMPONENTS section" % path)
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)}


released = components(sys.argv[1])
eco = components(sys.argv[2])
added = sorted(name for name, master in eco.items()
               if name not in released and not re.match(r"(FILLER|DECAP)", master))
if not added:
    sys.exit("error: no new instances in %s" % sys.argv[2])
with open(sys.argv[3], "w") as handle:
    handle.write("\n".join(added) + "\n")
print("%d new instances" % len(added))
