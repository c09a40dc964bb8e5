#!/usr/bin/env python3
"""Flow stage runner keyed on the content of its inputs"""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--setting", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # hash the earlier stages, the command, the settings and every input file
    files = {}
    for name in sorted(set(args.inputs)):
        if not pathlib.Path(name).is_file():
            sys.exit(f"{args.name}: input {name} is missing")
        files[name] = digest(name)
    earlier = {}
    for name in args.after:
        if not pathlib.Path(name).is_file():
            sys.exit(f"{args.name}: stage stamp {name} is missing, so run that stage first")
        earlier[name] = json.loads(pathlib.Path(name).read_text())["hash"]
    record = {"after": earlier, "command": command, "settings": args.setting, "files": files}
    total = hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()

    # skip the stage when nothing changed and its outputs exist
    stamp = pathlib.Path(args.stamp)
    old = json.loads(stamp.read_text()) if stamp.is_file() else {}
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if old.get("hash") == total and not missing:
        print(f"{args.name}: up to date ({total[:12]})", flush=True)
        return
    changed = sorted(name for name in files if old.get("files", {}).get(name) != files[name])
    if old.get("settings") != args.setting:
        changed.append("settings")
    if old.get("command") != command:
        changed.append("command")
    changed += [name for name in earlier if old.get("after", {}).get(name) != earlier[name]]
    reason = f"missing {', '.join(missing)}" if not changed else f"changed {', '.join(changed[:6])}"
    if len(changed) > 6:
        reason += f" and {len(changed) - 6} more"
    print(f"{args.name}: running, {reason}", flush=True)

    # run it, and stamp only a success
    stamp.unlink(missing_ok=True)
    start = time.time()
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        print(f"{args.name}: FAILED after {minutes:.1f} min (exit {result.returncode})", flush=True)
        sys.exit(result.returncode)
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"{args.name}: FAILED, no {', '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    record["hash"] = total
    stamp.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print(f"{args.name}: done in {minutes:.1f} min ({total[:12]})", flush=True)


if __name__ == "__main__":
    main()
