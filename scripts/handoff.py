#!/usr/bin/env python3
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
# The sign-off command's clock-arrival helper stays a reference: it belongs to that command, which
# integration runs on its own machine.
TOOL = Path("/opt/signoff")


def fail(message):
    sys.exit(f"HANDOFF FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flatten(path, sources, depth=0):
    if depth > 8:
        fail(f"{path} sources itself")
    if not path.is_file():
        fail(f"missing SDC {path}")
    sources.append(path)
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match and TOOL in Path(match.group(1)).parents:
            lines.append(line)
        elif match:
            lines.append(f"# from {match.group(1)}")
            lines.extend(flatten(Path(match.group(1)), sources, depth + 1))
            lines.append(f"# end of {match.group(1)}")
        else:
            lines.append(line)
    return lines


# Each mode's SDC files with every file they source written in place, so that the copy reads from
# any folder. The files as they stand go to sdc_sources.
def sdc(config, stage):
    settings = tomllib.loads(Path(config).read_text())
    modes = settings.get("mode", [])
    if not modes:
        fail(f"{config} names no mode")
    level = Path(config).stem
    copied = set()
    for mode in modes:
        sources = []
        lines = []
        for file in mode["sdc"]:
            lines.extend(flatten(Path(file), sources))
        name = f"{level}.{mode['name']}.sdc"
        (Path(stage) / name).write_text("\n".join(lines) + "\n")
        print(f"{name}\tsdc\t{mode['name']}\t{', '.join(map(str, sources))}, sourced files written in place")
        for source in sources:
            if source.name in copied:
                continue
            copied.add(source.name)
            shutil.copy2(source, Path(stage) / "sdc_sources" / source.name)
            print(f"sdc_sources/{source.name}\tsdc source\t{mode['name']}\tcopy of {source}")


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def manifest(level, stage, folder, odb, odb_sha):
    stage = Path(stage)
    if sha256(odb) != odb_sha:
        fail(f"{odb} changed while its views were written")
    listed = {}
    for line in (stage / ".sources").read_text().splitlines():
        path, kind, view, source = line.split("\t")
        listed[path] = {"kind": kind, "view": view, "source": source}

    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.{suffix}" for corner in ("slow", "typ", "fast") for suffix in ("lib", "spef")]
    expected += [f"{level}.{mode}.sdc" for mode in ("func", "shift")]
    for path in expected:
        if path not in listed:
            fail(f"{path} was not written")

    files = []
    for path, entry in sorted(listed.items()):
        file = stage / path
        if not file.is_file() or file.stat().st_size == 0:
            fail(f"missing or empty {file}")
        files.append({"path": path, **entry, "size": file.stat().st_size, "sha256": sha256(file)})
    inputs = []
    for line in (stage / ".inputs").read_text().splitlines():
        corner, path = line.split("\t")
        inputs.append({"path": path, "read_at": corner, "sha256": sha256(path)})
    strays = {str(file.relative_to(stage)) for file in stage.rglob("*") if file.is_file()}
    strays -= set(listed) | {".sources", ".inputs"}
    if strays:
        fail(f"files nobody listed: {sorted(strays)}")

    status = git("status", "--porcelain")
    record = {
        "level": level,
        "folder": folder,
        "written": datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(status),
        "dirty_paths": [line[3:] for line in status.splitlines()],
        "database": {"path": odb, "sha256": odb_sha},
        "files": files,
        "inputs": inputs,
    }
    (stage / "manifest.json").write_text(json.dumps(record, indent=2) + "\n")
    (stage / ".sources").unlink()
    (stage / ".inputs").unlink()
    for entry in files:
        print(f"{entry['size']:>12}  {entry['sha256'][:16]}  {entry['path']}")


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    {"sdc": sdc, "manifest": manifest}[command](*arguments)
