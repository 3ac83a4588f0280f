#!/usr/bin/env python3
"""Design description of revision 0x02, from the base's, with the patched copies' paths"""

import json
import sys

base_path, source_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(base_path))


# Point a path at the patched copy where the patches hold that folder
def patched(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
design["bench"]["plusargs"].append("+test=align_lost")
json.dump(design, sys.stdout, indent=2)
print()
