"""Hold the hand-off inputs to the files that a sign-off run recorded.

Usage: provenance.py REPORT KEY=FILE...
KEY is the path under which report.json lists an input, FILE the copy that the hand-off reads. Prints the
run's verdict and one line per file, and exits 1 when a file is missing, unrecorded or changed.
"""
import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if len(arguments) < 2:
        print(__doc__.strip().splitlines()[2])
        return 1
    with open(arguments[0]) as stream:
        report = json.load(stream)
    recorded = report.get("inputs", {})
    print(f"provenance: {report.get('name')} {report.get('verdict')} ({arguments[0]})")
    failures = 0
    for pair in arguments[1:]:
        key, _, path = pair.partition("=")
        if key not in recorded:
            print(f"provenance: FAIL {key} is not an input of that run")
            failures += 1
            continue
        try:
            found = digest(path)
        except OSError as error:
            print(f"provenance: FAIL {path}: {error.strerror}")
            failures += 1
            continue
        if found != recorded[key]:
            print(f"provenance: FAIL {path} differs from the {key} that was signed off")
            failures += 1
            continue
        print(f"provenance: {found[:16]} {key} = {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
