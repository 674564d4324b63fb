#!/usr/bin/env python3
"""Digests of every stage's outputs in a build folder, and their comparison with an earlier build.

  stage_digests.py list BUILD               print 'path md5' for each stage output, in stage order
                                            (a GDS file's without the dates that streaming writes,
                                            a SPEF file's without its *DATE line)
  stage_digests.py compare LIST BUILD       compare BUILD with a list written earlier; names the first
                                            output that parts, and fails only on a missing file
"""
import hashlib
import sys
from pathlib import Path

LEVELS = ("rel_slice", "rel_top")
PATTERNS = ("[0-9]_*.v", "[0-9]_*.odb", "[0-9]_*.def", "[0-9]_*.gds", "[0-9]_*.spef")


def md5(path):
    if str(path).endswith(".gds"):
        return gds_md5(path)
    if str(path).endswith(".spef"):
        return spef_md5(path)
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_md5(path):
    """A GDS file's digest with the dates of its library and cells left out, since streaming writes the time."""
    digest = hashlib.md5()
    data = Path(path).read_bytes()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise SystemExit(f"FAIL {path}: bad record at byte {position}")
        record = data[position + 2:position + 4]
        # BGNLIB and BGNSTR carry two dates of six 2-byte fields
        body = bytes(24) if record in (b"\x01\x02", b"\x05\x02") else data[position + 4:position + length]
        digest.update(data[position:position + 4] + body)
        position += length
    return digest.hexdigest()


def spef_md5(path):
    """A SPEF file's digest without its *DATE line, the time of the extraction; one such line is required."""
    digest = hashlib.md5()
    dates = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        raise SystemExit(f"FAIL {path}: {dates} *DATE lines, one expected")
    return digest.hexdigest()


def outputs(build):
    found = []
    for level in LEVELS:
        folder = build / level
        names = {path.name for pattern in PATTERNS for path in folder.glob(pattern)} - {"1_synth.out.v"}
        found += [f"{level}/{name}" for name in names]
        if level == "rel_slice":
            views = folder / "views"
            found += [f"{level}/views/{path.name}" for path in sorted(views.glob("rel_slice*.l*")) if path.suffix in (".lib", ".lef")]
            found += [f"rel_slice_views/{path.name}" for path in sorted((build / "rel_slice_views").glob("rel_slice*"))]
    # stage order: a build from empty writes them in turn
    return sorted(found, key=lambda name: ((build / name).stat().st_mtime, name))


def main(argv):
    if len(argv) == 3 and argv[1] == "list":
        build = Path(argv[2])
        names = outputs(build)
        if not names:
            print(f"FAIL no stage outputs in {build}")
            return 1
        for name in names:
            print(f"{name} {md5(build / name)}")
        return 0
    if len(argv) == 4 and argv[1] == "compare":
        earlier = {}
        for line in open(argv[2]):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"FAIL {argv[2]}: unparsed line: {line.rstrip()}")
                return 1
            earlier[fields[0]] = fields[1]
        build = Path(argv[3])
        now = outputs(build)
        missing = [name for name in earlier if not (build / name).exists()]
        first = None
        same = 0
        for name in [name for name in now if name in earlier]:
            equal = md5(build / name) == earlier[name]
            same += equal
            print(f"{'same' if equal else 'DIFFERENT'} {name}")
            if not equal and first is None:
                first = name
        for name in sorted(set(now) - set(earlier)):
            print(f"new {name}")
        for name in missing:
            print(f"FAIL missing {name}")
        print(f"digests: {same} of {len(earlier)} outputs the same; "
              + (f"first to part: {first}" if first else "none parts"))
        return 1 if missing else 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
