#!/usr/bin/env python3
# Hand-off file headers and manifests
import argparse
import datetime
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Comment syntax of each hand-off format, by suffix
COMMENTS = {
    ".lef": ("# ", "", ""),
    ".sdc": ("# ", "", ""),
    ".csv": ("# ", "", ""),
    ".v": ("// ", "", ""),
    ".sv": ("// ", "", ""),
    ".spef": ("// ", "", ""),
    ".lib": ("   ", "/* ", " */"),
}
BINARY = {".gds"}
MANIFEST = "MANIFEST"


class StampError(Exception):
    pass


def progress(message):
    print(f"handoff_stamp: {message}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    try:
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise StampError(f"git {' '.join(words)} failed in {ROOT}: {error}") from None
    return result.stdout


def commit_line():
    """The checkout's commit, and whether the tree differs from it."""
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changes:
        state = f"tree with {len(changes)} uncommitted or untracked paths, first {changes[0][3:]}"
    else:
        state = "clean tree"
    return f"Commit: {commit} ({state})"


def header_lines(run, title, sources, notes):
    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [f"Fisher-DIR hand-off: {title}", f"Run: {run}, made by make handoff at {made}", commit_line()]
    for source in sources:
        path = Path(source)
        if not path.is_file():
            raise StampError(f"source {source} is missing")
        lines.append(f"Source: {source} (sha256 {digest(path)[:16]})")
    lines.extend(f"Note: {note}" for note in notes)
    return lines


def comment_block(lines, suffix):
    if suffix not in COMMENTS:
        raise StampError(f"no comment syntax known for {suffix} files")
    prefix, opening, closing = COMMENTS[suffix]
    if opening:
        body = [opening + lines[0]] + [prefix + line for line in lines[1:]]
        body[-1] += closing
    else:
        body = [prefix + line for line in lines]
    return "\n".join(body) + "\n"


def stamp(args):
    source = Path(args.source)
    target = Path(args.out)
    if not source.is_file():
        raise StampError(f"{source} is missing")
    if source.stat().st_size == 0:
        raise StampError(f"{source} is empty")
    target.parent.mkdir(parents=True, exist_ok=True)
    suffix = target.suffix.lower()
    temporary = target.with_name(target.name + ".part")

    # Copy a binary view as it is; its manifest carries the header
    if suffix in BINARY:
        shutil.copyfile(source, temporary)
        temporary.replace(target)
        progress(f"{target} copied from {source}, header in {MANIFEST}")
        return

    block = comment_block(header_lines(args.run, args.title, [args.source] + args.also, args.note), suffix)
    with open(temporary, "w") as output, open(source) as original:
        output.write(block)
        shutil.copyfileobj(original, output)
    temporary.replace(target)
    progress(f"{target} written from {source}")


def manifest(args):
    folder = Path(args.folder)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != MANIFEST
                   and not path.name.endswith(".part"))
    if not files:
        raise StampError(f"{folder} holds no views")
    lines = header_lines(args.run, args.title, [], args.note)
    text = comment_block(lines, ".sdc")
    text += "# sha256, bytes, file\n"
    for path in files:
        text += f"{digest(path)}  {path.stat().st_size}  {path.name}\n"
    (folder / MANIFEST).write_text(text)
    progress(f"{folder / MANIFEST}: {len(files)} files")


def main():
    parser = argparse.ArgumentParser(description="Write hand-off files with a header naming their run and commit")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("file", help="copy one view and put the header on it")
    one.add_argument("--run", required=True)
    one.add_argument("--title", required=True, help="what the view is")
    one.add_argument("--source", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--also", action="append", default=[], help="another file the view was made from")
    one.add_argument("--note", action="append", default=[])

    whole = commands.add_parser("manifest", help="list every file of a folder with its digest")
    whole.add_argument("--run", required=True)
    whole.add_argument("--title", required=True)
    whole.add_argument("--note", action="append", default=[])
    whole.add_argument("folder")

    args = parser.parse_args()
    try:
        stamp(args) if args.command == "file" else manifest(args)
    except StampError as error:
        print(f"handoff_stamp: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
