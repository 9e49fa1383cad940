#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

# usage: stage.py STAMP --in FILE... --out FILE... -- COMMAND...
args = sys.argv[1:]
stamp = args.pop(0)
split = args.index("--")
inputs, outputs, mode = [], [], None
for word in args[:split]:
    if word in ("--in", "--out"):
        mode = word
    elif mode == "--in":
        inputs.append(word)
    elif mode == "--out":
        outputs.append(word)
command = args[split + 1:]

digest = hashlib.sha256(" ".join(command).encode())
for path in sorted(inputs):
    digest.update(path.encode())
    with open(path, "rb") as handle:
        digest.update(handle.read())
key = digest.hexdigest()

if os.path.exists(stamp) and open(stamp).read().strip() == key and all(os.path.exists(o) for o in outputs):
    print(f"stage {os.path.basename(stamp)}: inputs unchanged, kept {', '.join(outputs)}")
    sys.exit(0)

# outputs of an earlier run are removed, so that a failed run leaves none behind
for path in [stamp] + outputs:
    if os.path.exists(path):
        os.remove(path)
result = subprocess.run(command)
if result.returncode != 0:
    sys.exit(result.returncode)
missing = [o for o in outputs if not os.path.exists(o)]
if missing:
    sys.exit(f"stage {os.path.basename(stamp)}: command left no {', '.join(missing)}")
os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
with open(stamp, "w") as handle:
    handle.write(key + "\n")
