# Fails unless the sign-off run whose report is given judged this very database

import hashlib
import json
import sys

report_path, database = sys.argv[1:3]
with open(report_path) as stream:
    inputs = json.load(stream).get("inputs")
if not inputs:
    sys.exit(f"{report_path} lists no inputs")

digest = hashlib.sha256()
with open(database, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)

judged = [path for path in inputs if path.endswith(".odb")]
if digest.hexdigest() not in (inputs[path] for path in judged):
    sys.exit(f"{database} is not the database that {report_path} judged ({', '.join(judged) or 'none'}): run the sign-off on it first")
