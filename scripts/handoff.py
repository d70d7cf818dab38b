#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys

MANIFEST = "manifest.tsv"
# The extractor writes the time of its run into every SPEF. The hand-off copy
# carries a fixed date instead, so that a rebuilt view equals the released one.
SPEF_DATE = b'*DATE "0"\n'


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_spef(source, target):
    with open(source, "rb") as stream, open(target, "wb") as copy:
        header = True
        for line in stream:
            if header and line.startswith(b"*DATE "):
                line = SPEF_DATE
                header = False
            copy.write(line)
        if header:
            raise SystemExit("handoff: no *DATE line in " + source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", metavar="NAME=SOURCE")
    args = parser.parse_args()

    views = []
    for view in args.views:
        name, _, source = view.partition("=")
        if not name or not source:
            parser.error("expected NAME=SOURCE, got " + view)
        views.append((name, source))

    # The folder is removed before every collection, so that a failed one
    # leaves no views of an older database behind. A folder without a manifest
    # is left alone to avoid removing anything that was not collected here.
    if os.path.isdir(args.out) and os.listdir(args.out):
        if not os.path.isfile(os.path.join(args.out, MANIFEST)):
            print("handoff: {} holds files but no {}, not removed".format(args.out, MANIFEST),
                  file=sys.stderr)
            return 1
        shutil.rmtree(args.out)

    # missing or empty views
    missing = [(name, source) for name, source in views
               if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for name, source in missing:
        print("handoff: {} missing, no file at {}".format(name, source), file=sys.stderr)
    if missing:
        print("handoff: {} of {} views missing, nothing collected".format(len(missing), len(views)),
              file=sys.stderr)
        return 1

    # copied next to the folder and renamed once complete
    staging = args.out.rstrip("/") + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for name, source in views:
        target = os.path.join(staging, name)
        if name.endswith(".spef"):
            copy_spef(source, target)
        else:
            shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), sha256(target)))

    with open(os.path.join(staging, MANIFEST), "w") as manifest:
        manifest.write("file\tbytes\tsha256\n")
        for row in rows:
            manifest.write("{}\t{}\t{}\n".format(*row))
    os.rename(staging, args.out)

    width = max(len(name) for name, _, _ in rows)
    for name, size, digest in rows:
        print("{:<{}} {:>11,} {}".format(name, width, size, digest))
    print("handoff: {} views in {}".format(len(rows), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
