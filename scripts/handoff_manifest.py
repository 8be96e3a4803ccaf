#!/usr/bin/env python3
"""Writes README.txt and MANIFEST.tsv of the hand-off folder."""

import argparse
import csv
import fnmatch
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

MODES = ("func", "sw_off", "shift")
CORNERS = ("SS", "TT", "FF")


class ManifestError(Exception):
    pass


def git(root, *arguments):
    try:
        return subprocess.run(["git", *arguments], cwd=root, capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git {' '.join(arguments)}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def corner_conditions(folder):
    conditions = {}
    for corner in CORNERS:
        path = folder / "lib" / f"naiad_qpe_func_{corner}.lib"
        if not path.is_file():
            raise ManifestError(f"missing {path}")
        head = path.read_text()[:4000]
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
        if not voltage or not temperature:
            raise ManifestError(f"{path}: no nominal voltage or temperature")
        conditions[corner] = (float(voltage.group(1)), float(temperature.group(1)))
    return conditions


def arrivals(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"arrival.{mode}.{corner}.tsv"
            if not path.is_file():
                raise ManifestError(f"missing {path}")
            for line in path.read_text().splitlines():
                clock, value = line.split("\t")
                rows.append((mode, corner, clock, float(value)))
    return rows


def empty_cells(path):
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ManifestError(f"{path}: no cells")
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=110) + [""]


def readme(commit, state, conditions, arrival_rows, empty_rows):
    macros = sum(int(row["instances"]) for row in empty_rows)
    lines = ["naiad_qpe hand-off views", "========================", ""]
    lines += paragraph(f"""
        Naiad-QPE is the receive-side QUIC ChaCha20-Poly1305 packet protection block of one 25 Gb/s DPU slice, in
        ASAP7 at 875 MHz. The top naiad_qpe is on the always-on supply VDD_AO and holds the hardened partition u_sw
        (naiad_sw), the crypto datapath, on the switched supply VDD_SW. These files were written by make handoff
        from the final layout of both levels at commit {commit} ({state} tree). MANIFEST.tsv gives the size,
        sha256 and origin of each file.""")
    lines += ["Files", "-----", ""]
    lines += table(("folder", "contents"), [
        ("gds/", "naiad_qpe.gds, the whole block with the partition's layout merged in"),
        ("lef/", "naiad_qpe.lef, the abstract of the block"),
        ("lib/", "naiad_qpe_MODE_CORNER.lib, a timing model for each mode (func, sw_off, shift) and corner"),
        ("netlist/", "naiad_qpe.v and naiad_sw.v, the final netlists, in which the top holds naiad_sw as u_sw"),
        ("netlist/", "naiad_qpe.pg.v and naiad_sw.pg.v, the same with supply pins and the physical cells"),
        ("spef/", "naiad_qpe_CORNER.spef and naiad_sw_CORNER.spef, the parasitics of each level"),
        ("sdc/", "naiad_qpe.MODE.sdc, the constraints at the block's ports in each mode"),
        ("upf/", "naiad_qpe.upf, the power intent of both domains"),
        ("power/", "naiad_qpe_bumps.csv, the contact points of each supply bump on the M9 straps"),
    ])
    lines += [""] + paragraph("The corners are those of the kit's libraries:")
    lines += table(("corner", "supply (V)", "temperature (C)"),
                   [(corner, f"{voltage:.2f}", f"{temperature:.0f}") for corner, (voltage, temperature) in
                    conditions.items()])
    lines += ["", "Layout", "------", ""]
    lines += paragraph(f"""
        The {macros} SRAMs are abstract in the GDS: their cells hold no layout, and the memories' own layout must
        replace them before the chip's DRC and LVS.""")
    lines += table(("cell", "in", "instances"), [(row["cell"], row["parent"], row["instances"]) for row in empty_rows])
    lines += [""]
    lines += paragraph("""
        The LEF gives the outline, every signal pin on the layer and edge where the floorplan placed it, and the
        supply pins VDD_AO, VDD_SW and VSS as the block's straps on M9 and M8. The chip's bumps land on the M9
        straps at the points of power/naiad_qpe_bumps.csv, which the sign-off drop analysis assumed (a 50 um pitch
        and 16 um pads, VDD_SW only over the partition). M1 to M7 and the implant layers are blocked over the whole
        outline, and M8 and M9 carry nothing but the supply straps.""")
    lines += paragraph("""
        The UPF describes both domains by instance (u_sw is PD_SW). The netlists with supply pins connect every
        cell as routed, taps, decaps and fillers included, for LVS and power-aware simulation.""")
    lines += ["Timing", "------", ""]
    lines += paragraph("""
        Each model was written in a session of its own for one mode and corner, from the routed top with that
        corner's parasitics, the partition as its own timing view of the corner, and the mode's constraints. The
        models carry no on-chip variation and no driving cell on the inputs. The clock tree delay from each clock
        port to the registers is in the models' arcs.""")
    lines += paragraph("""
        The SRAMs have typical views only, which are derated by 10% to stand for SS and FF. Every arc that passes
        an SRAM is therefore an estimate.""")
    lines += paragraph("""
        The SDC files give the port budgets against the clock at the block's ports. Sign-off took them against
        the mean clock arrival at the registers, which is later by these figures (ps):""")
    lines += table(("mode", "corner", "clock", "mean arrival"),
                   [(mode, corner, clock, f"{value:.1f}") for mode, corner, clock, value in arrival_rows])
    lines += [""]
    lines += paragraph("""
        The resets (rst_core_n, presetn) are bounded by set_max_delay -ignore_clock_latency. A model holds the
        clock tree delay inside its recovery arcs, so it reads that bound optimistic by about the arrival above.
        The resets must be timed on the netlists with their parasitics.""")
    lines += paragraph("""
        The kit has one set of extraction rules, so the SS, TT and FF parasitics of a level are the same
        extraction. The partition's file is read under the instance u_sw.""")
    lines += ["Checks", "------", ""]
    lines += paragraph("""
        make check-views times each model against both final netlists with their parasitics, in the same mode and
        corner and under the same port constraints, and holds the LEF's outline, pins and obstructions to the
        final DEF. It does not check the GDS against the LEF, the netlists with supply pins, or the SDC files
        beyond their use in that timing. DRC, LVS and timing of the layout are sign-off's.""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--empty-cells", type=Path, required=True)
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--origin", action="append", required=True, help="PATTERN=TEXT, for the files under folder")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    folder = arguments.folder
    try:
        commit = git(root, "rev-parse", "HEAD").strip()
        state = "modified" if git(root, "status", "--porcelain").strip() else "clean"
        (folder / "README.txt").write_text(readme(commit, state, corner_conditions(folder),
                                                  arrivals(arguments.arrivals), empty_cells(arguments.empty_cells)))
        origins = []
        for item in arguments.origin:
            pattern, _, text = item.partition("=")
            if not text:
                raise ManifestError(f"origin '{item}' has no text")
            origins.append((pattern, text))

        rows = []
        for path in sorted(folder.rglob("*")):
            if path.is_dir() or path.name == "MANIFEST.tsv":
                continue
            relative = path.relative_to(folder).as_posix()
            matches = [text for pattern, text in origins if fnmatch.fnmatch(relative, pattern)]
            if len(matches) != 1:
                raise ManifestError(f"{relative} matches {len(matches)} origins")
            if path.stat().st_size == 0:
                raise ManifestError(f"{relative} is empty")
            rows.append((relative, path.stat().st_size, sha256(path), matches[0]))
    except (OSError, ValueError, ManifestError) as error:
        print(f"handoff_manifest: FAIL: {error}")
        return 1

    expected = [f"lib/naiad_qpe_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    expected += [f"spef/{level}_{corner}.spef" for level in ("naiad_qpe", "naiad_sw") for corner in CORNERS]
    expected += [f"sdc/naiad_qpe.{mode}.sdc" for mode in MODES]
    expected += ["gds/naiad_qpe.gds", "lef/naiad_qpe.lef", "netlist/naiad_qpe.v", "netlist/naiad_sw.v",
                 "netlist/naiad_qpe.pg.v", "netlist/naiad_sw.pg.v", "upf/naiad_qpe.upf"]
    missing = sorted(set(expected) - {row[0] for row in rows})
    if missing:
        print(f"handoff_manifest: FAIL: missing {' '.join(missing)}")
        return 1

    with (folder / "MANIFEST.tsv").open("w") as stream:
        stream.write("file\tbytes\tsha256\tcommit\torigin\n")
        for relative, size, digest, origin in rows:
            stream.write(f"{relative}\t{size}\t{digest}\t{commit} ({state})\t{origin}\n")
    total = sum(row[1] for row in rows)
    print(f"handoff_manifest: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
