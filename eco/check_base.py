import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    listing = Path(sys.argv[1])
    entries = []
    for line in listing.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            sys.exit(f"base: FAIL, unread line in {listing}: {line}")
        entries.append((words[0], words[1]))
    if not entries:
        sys.exit(f"base: FAIL, no checksums in {listing}")
    failures = 0
    for expected, path in entries:
        if not Path(path).is_file():
            print(f"base: {path} is missing")
            failures += 1
            continue
        found = digest(path)
        state = "equal" if found == expected else "DIFFERS"
        print(f"base: {path} {state} ({found[:16]})")
        failures += found != expected
    if failures:
        sys.exit(f"base: FAIL, {failures} of {len(entries)} files differ from the signed-off 1.2 build")
    print(f"base: PASS, {len(entries)} files equal the signed-off 1.2 build")


if __name__ == "__main__":
    main()
