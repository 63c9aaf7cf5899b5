#!/usr/bin/env python3
"""Runs a flow stage unless its inputs, script, settings and command are unchanged in content.

The digest goes to build/LEVEL/STAGE.hash only when the command succeeds and leaves every
output behind, so a failed or interrupted stage always runs again.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def add_file(digest, path):
    digest.update(b"file\0" + path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def add_path(digest, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                add_file(digest, os.path.join(root, name))
    elif os.path.isfile(path):
        add_file(digest, path)
    else:
        raise FileNotFoundError(path)


def stage_digest(args):
    digest = hashlib.sha256()
    digest.update(("stage\0%s\0%s\0" % (args.level, args.stage)).encode())
    for path in args.inputs + args.script:
        add_path(digest, path)
    for setting in sorted(args.setting):
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for word in args.command:
        digest.update(b"command\0" + word.encode() + b"\0")
    for path in args.outputs:
        digest.update(b"output\0" + path.encode() + b"\0")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--script", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command")

    folder = os.path.join(args.build, args.level)
    os.makedirs(folder, exist_ok=True)
    hash_file = os.path.join(folder, args.stage + ".hash")
    log_file = os.path.join(folder, args.stage + ".log")

    try:
        digest = stage_digest(args)
    except OSError as error:
        print("stage %s/%s: input missing: %s" % (args.level, args.stage, error), file=sys.stderr)
        return 1

    if os.path.isfile(hash_file) and all(os.path.exists(path) for path in args.outputs):
        with open(hash_file) as handle:
            if handle.read().strip() == digest:
                print("stage %s/%s: up to date" % (args.level, args.stage))
                return 0

    # a stale output must not stand in for one that the command failed to write
    for path in [hash_file] + args.outputs:
        if os.path.isfile(path):
            os.remove(path)
    print("stage %s/%s: running" % (args.level, args.stage), flush=True)
    with open(log_file, "wb") as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            sys.stdout.buffer.write(line)
            sys.stdout.buffer.flush()
            log.write(line)
        status = process.wait()

    if status != 0:
        print("stage %s/%s: failed with exit %d, see %s" % (args.level, args.stage, status, log_file),
              file=sys.stderr)
        return status if status > 0 else 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print("stage %s/%s: outputs missing: %s" % (args.level, args.stage, " ".join(missing)), file=sys.stderr)
        return 1

    with open(hash_file + ".tmp", "w") as handle:
        handle.write(digest + "\n")
    os.replace(hash_file + ".tmp", hash_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
