"""Prints one list of the design description, its patterns expanded in order, each file once."""
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = []
for pattern in design.get(sys.argv[2]) or []:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in files:
            files.append(path)
print(" ".join(files))
