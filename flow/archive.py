#!/usr/bin/env python3
"""Stage archives of the flow's build folder.

A stage archive holds a build folder's stages up to one stage: the stamps of every stage of the
chain up to it, the logs and reports, the synthesized netlist, the floorplan database and that
stage's output, packed as a zstd-compressed tar. A build that restores it goes on from the next
stage: the stage macro (flow/flow.mk) skips a stage whose stamp equals the hash of its present
inputs, and whose output is there or was left out of the archive on purpose (a NAME.restored
mark). Stages whose inputs changed since the archive was made run again, or, where the database
before them is not there, stop with a message.

    archive.py pack --build build/flow --stage route --commit HASH --out archive/NAME
        writes archive/NAME.tar.zst and its manifest archive/NAME.txt; with --build build/eco1/flow
        and --stage eco1_final, ECO 1's stages
    archive.py unpack --build build/flow archive/NAME.txt
        checks the archive and every file in it against the manifest, then restores it into an
        empty build folder
    archive.py check archive/NAME.txt
        checks the archive against the manifest without restoring it

Needs tar and zstd.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile

# The flow's stages in their order, with the output that the stage macro looks for: release 1.0's
# in build/flow, and ECO 1's in build/eco1/flow. ECO 1's patched RTL copy (stage eco1_rtl) lies
# outside its folder and is not archived: make applies the patch again, and the synthesis stamp
# then matches, since it hashes the RTL's content.
CHAIN = [
    ("synth", "synth/thistle_dir.v"),
    ("floorplan", "floorplan.odb"),
    ("place", "place.odb"),
    ("cts", "cts.odb"),
    ("global_route", "global_route.odb"),
    ("route", "route.odb"),
    ("eco", "eco.odb"),
    ("final", "final/thistle_dir.gds"),
]
ECO1_CHAIN = [
    ("synth", "synth/thistle_dir.v"),
    ("eco1", "eco.odb"),
    ("eco1_vt", "vt/eco.odb"),
    ("eco1_final", "final/thistle_dir.gds"),
]

# What an archive of each stage holds besides stamps, logs and reports
KEEP = {
    "global_route": ["synth", "floorplan.odb", "global_route.odb"],
    "route": ["synth", "floorplan.odb", "route.odb"],
    "final": ["synth", "floorplan.odb", "final"],
    "eco1_final": ["synth", "final"],
}


def fail(message):
    print(f"archive: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files_under(root, names):
    found = []
    for name in names:
        path = os.path.join(root, name)
        if os.path.isdir(path):
            for folder, _, files in os.walk(path):
                for file in files:
                    found.append(os.path.relpath(os.path.join(folder, file), root))
        elif os.path.isfile(path):
            found.append(name)
        else:
            fail(f"{path} is missing")
    return sorted(found)


def chain_of(stage):
    """The chain that ends at or passes through stage: ECO 1's for its own stages"""
    eco1 = [name for name, _ in ECO1_CHAIN]
    return ECO1_CHAIN if stage in eco1[1:] else CHAIN


def stages_to(stage):
    chain = chain_of(stage)
    names = [name for name, _ in chain]
    if stage not in names:
        fail(f"no stage {stage}; the stages are {' '.join(names)} and {' '.join(n for n, _ in ECO1_CHAIN[1:])}")
    return chain[: names.index(stage) + 1]


def pack(args):
    if args.stage not in KEEP:
        fail(f"no archive is defined for stage {args.stage}; defined: {' '.join(KEEP)}")
    chain = stages_to(args.stage)
    stamps = [f"{name}.stamp" for name, _ in chain]
    for stamp in stamps:
        if not os.path.isfile(os.path.join(args.build, stamp)):
            fail(f"{args.build}/{stamp} is missing: the stage has not ended there")
    extra = [name for name in ("logs", "reports") if os.path.isdir(os.path.join(args.build, name))]
    members = files_under(args.build, stamps + extra + KEEP[args.stage])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    archive = args.out + ".tar.zst"
    with tempfile.NamedTemporaryFile("w", delete=False) as listing:
        listing.write("\n".join(members) + "\n")
    try:
        tar = subprocess.Popen(
            ["tar", "-C", args.build, "--sort=name", "--mtime=@0", "--owner=0", "--group=0",
             "--numeric-owner", "-cf", "-", "-T", listing.name],
            stdout=subprocess.PIPE)
        with open(archive, "wb") as out:
            zstd = subprocess.run(["zstd", "-q", "-19", "-T4", "-c"], stdin=tar.stdout, stdout=out)
        tar.stdout.close()
        if tar.wait() != 0 or zstd.returncode != 0:
            fail(f"tar or zstd failed on {args.build}")
    finally:
        os.unlink(listing.name)
    left_out = [name for name, output in chain if output not in members]
    with open(args.out + ".txt", "w") as manifest:
        manifest.write(
            f"# Stage archive of the flow's stages through {args.stage}, generated by flow/archive.py\n"
            f"# pack from the build folder {args.build} of commit {args.commit}. 'make restore-archive'\n"
            f"# restores it into an empty build folder.\n")
        manifest.write(f"stage {args.stage}\n")
        manifest.write(f"commit {args.commit}\n")
        manifest.write(f"archive {os.path.basename(archive)} {sha256(archive)}\n")
        for name in left_out:
            manifest.write(f"left_out {name}\n")
        for member in members:
            manifest.write(f"file {sha256(os.path.join(args.build, member))} {member}\n")
    print(f"archive: {archive}, {os.path.getsize(archive)} bytes, {len(members)} files, "
          f"stages through {args.stage}; left out: {' '.join(left_out) or 'none'}")


def read_manifest(path):
    entry = {"left_out": [], "files": {}}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            words = line.split(" ")
            if words[0] in ("stage", "commit") and len(words) == 2:
                entry[words[0]] = words[1]
            elif words[0] == "archive" and len(words) == 3:
                entry["archive"] = (words[1], words[2])
            elif words[0] == "left_out" and len(words) == 2:
                entry["left_out"].append(words[1])
            elif words[0] == "file" and len(words) == 3:
                entry["files"][words[2]] = words[1]
            else:
                fail(f"{path}:{number}: unread line: {line}")
    for key in ("stage", "commit", "archive"):
        if key not in entry:
            fail(f"{path}: no {key} line")
    if not entry["files"]:
        fail(f"{path}: no file lines")
    stages_to(entry["stage"])
    return entry


def check_archive(manifest_path, entry):
    archive = os.path.join(os.path.dirname(os.path.abspath(manifest_path)), entry["archive"][0])
    if not os.path.isfile(archive):
        fail(f"{archive} is missing")
    if sha256(archive) != entry["archive"][1]:
        fail(f"{archive} does not have the hash that {manifest_path} gives")
    return archive


def unpack(args):
    entry = read_manifest(args.manifest)
    archive = check_archive(args.manifest, entry)
    chain = stages_to(entry["stage"])
    if os.path.isdir(args.build) and any(
            os.path.exists(os.path.join(args.build, f"{name}.stamp")) for name, _ in chain_of(entry["stage"])):
        fail(f"{args.build} already holds stages: restore only into an empty build folder (make clean)")
    os.makedirs(args.build, exist_ok=True)
    with open(archive, "rb") as packed:
        zstd = subprocess.Popen(["zstd", "-q", "-d", "-c"], stdin=packed, stdout=subprocess.PIPE)
        tar = subprocess.run(["tar", "-C", args.build, "-xf", "-"], stdin=zstd.stdout)
        zstd.stdout.close()
        status = zstd.wait()
    if status != 0 or tar.returncode != 0:
        fail(f"zstd or tar failed on {archive}")
    bad = [member for member, digest in entry["files"].items()
           if not os.path.isfile(os.path.join(args.build, member))
           or sha256(os.path.join(args.build, member)) != digest]
    if bad:
        for name, _ in chain_of(entry["stage"]):
            for suffix in (".stamp", ".restored"):
                path = os.path.join(args.build, name + suffix)
                if os.path.exists(path):
                    os.unlink(path)
        fail(f"{len(bad)} restored files differ from {args.manifest}, first {bad[0]}; the stamps were removed")
    for name, output in chain:
        if name in entry["left_out"]:
            with open(os.path.join(args.build, f"{name}.restored"), "w") as mark:
                mark.write(f"restored from {os.path.basename(archive)} without {output}\n")
    print(f"archive: restored stages through {entry['stage']} of commit {entry['commit']} into {args.build}; "
          f"left out: {' '.join(entry['left_out']) or 'none'}")


def check(args):
    entry = read_manifest(args.manifest)
    check_archive(args.manifest, entry)
    print(f"archive: {args.manifest} matches its archive")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    packer = commands.add_parser("pack")
    packer.add_argument("--build", required=True)
    packer.add_argument("--stage", required=True)
    packer.add_argument("--commit", required=True)
    packer.add_argument("--out", required=True)
    unpacker = commands.add_parser("unpack")
    unpacker.add_argument("--build", required=True)
    unpacker.add_argument("manifest")
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    args = parser.parse_args()
    {"pack": pack, "unpack": unpack, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
