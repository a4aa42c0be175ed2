#!/usr/bin/env python3
"""Cell leakage of the block, split by threshold voltage.

predict: the leakage at TT that a swap list foretells, from the kit's TT
Liberty (each cell's default leakage, summed over its supply pins, or else
the mean of its states'),
for the start's cells and with the swaps; writes the swap list with each
cell's leakage before and after.

    leakage.py predict --def START.def --swaps SWAPS.txt --libs TT.lib... -o PREDICTION.txt

split: the leakage that sign-off's power check measured, from its instance
table (instance, cell, internal, switching, leakage, total in W), summed
into LVT cells, SLVT cells, memories and others.

    leakage.py split INSTANCES.tsv

summary: the swaps by cell kind, and the cells that the recovery took back
by the guard that they broke and the module of the path's end.

    leakage.py summary --swaps SWAPS.txt --taken-back TAKEN_BACK.txt

compare: the setup slack at SS of each end, sign-off's timing table (its
func mode at SS) against the recovery's last func session; exits 1 when an
end is under the guard in sign-off.

    leakage.py compare --stage ENDPOINTS.tsv --signoff STA.tsv [--guard 15]
"""

import argparse
import csv
import gzip
import math
import re
import sys

MEMORIES = ("fakeram_", "fakeregfile_")


def threshold(master):
    """LVT, SLVT, memory or other, from the master's name."""
    if master.startswith(MEMORIES):
        return "memory"
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    return "other"


def read_liberty_leakage(paths):
    """{cell: mean leakage in W} over the files; the unit from each header."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit:
            raise SystemExit(f"{path}: no leakage_power_unit")
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}[unit.group(1)]
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            # Each group's value, summed over the supply pins by state; the
            # group without a state is the cell's default, else the states' mean
            states = {}
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", group)
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
                if value:
                    key = when.group(1) if when else None
                    states[key] = states.get(key, 0.0) + float(value.group(1))
            single = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if None in states:
                cells[name] = states[None] * scale
            elif states:
                cells[name] = sum(states.values()) / len(states) * scale
            elif single:
                cells[name] = float(single.group(1)) * scale
    return cells


def def_components(path):
    """[(instance, master)] of a DEF's COMPONENTS."""
    found = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1).replace("\\", ""), match.group(2)))
    return found


def read_swaps(path):
    swaps = {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words:
                swaps[words[0]] = (words[1], words[2])
    return swaps


def predict(args):
    leakage = read_liberty_leakage(args.libs)
    components = def_components(args.def_file)
    swaps = read_swaps(args.swaps)
    masters = dict(components)
    for name, (slvt, lvt) in swaps.items():
        if masters.get(name) != slvt:
            raise SystemExit(f"{name}: the start has {masters.get(name)}, the swap list {slvt}")
        for master in (slvt, lvt):
            if master not in leakage:
                raise SystemExit(f"{master}: no leakage in the Liberty given")
    totals = {"start": {}, "predicted": {}}
    counts = {"start": {}, "predicted": {}}
    without = 0
    for name, master in components:
        if master not in leakage:
            without += 1
            continue
        after = swaps[name][1] if name in swaps else master
        for key, cell in (("start", master), ("predicted", after)):
            kind = threshold(cell)
            totals[key][kind] = totals[key].get(kind, 0.0) + leakage[cell]
            counts[key][kind] = counts[key].get(kind, 0) + 1
    lines = ["# Leakage at TT foretold by the kit's TT Liberty (each cell's default leakage), "
             "written by scripts/leakage.py predict",
             f"# {len(components)} components, {without} without a Liberty leakage (fill, decap, tap)"]
    for key in ("start", "predicted"):
        cells = sum(v for k, v in totals[key].items() if k != "memory")
        parts = ", ".join(f"{kind} {totals[key][kind] * 1e3:.4f} mW in {counts[key][kind]}"
                          for kind in ("LVT", "SLVT", "memory", "other") if kind in totals[key])
        lines.append(f"{key}: cells {cells * 1e3:.4f} mW ({parts})")
    saving = sum(leakage[s] - leakage[l] for s, l in swaps.values())
    lines.append(f"swaps {len(swaps)}, saving {saving * 1e3:.4f} mW, "
                 f"{saving / max(len(swaps), 1) * 1e9:.2f} nW a swap")
    lines.append("# instance SLVT-master LVT-master SLVT-nW LVT-nW")
    for name in sorted(swaps):
        slvt, lvt = swaps[name]
        lines.append(f"{name} {slvt} {lvt} {leakage[slvt] * 1e9:.3f} {leakage[lvt] * 1e9:.3f}")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    print("\n".join(lines[:5]))


def split(args):
    totals = {}
    counts = {}
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("cell", "leakage_w"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"{args.instances}: no column {field}")
        for row in reader:
            kind = threshold(row["cell"])
            totals[kind] = totals.get(kind, 0.0) + float(row["leakage_w"])
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        raise SystemExit(f"{args.instances}: no instances")
    cells = sum(v for k, v in totals.items() if k != "memory")
    print(f"cells {cells * 1e3:.4f} mW: " + ", ".join(
        f"{kind} {totals[kind] * 1e3:.4f} mW in {counts[kind]}" for kind in ("LVT", "SLVT", "other") if kind in totals))
    print(f"memories {totals.get('memory', 0.0) * 1e3:.4f} mW in {counts.get('memory', 0)}; "
          f"with the memories {(cells + totals.get('memory', 0.0)) * 1e3:.4f} mW")


def kind_of(master):
    """The cell kind of a master, for the record's tables."""
    for prefix, kind in (("SDF", "flip-flop"), ("DFF", "flip-flop"), ("ICG", "clock gate"), ("INV", "inverter"),
                         ("BUF", "buffer"), ("HB", "hold buffer"), ("FA", "adder"), ("HA", "adder"),
                         ("MAJ", "adder")):
        if master.startswith(prefix):
            return kind
    return "other logic"


def summary(args):
    """Swaps by cell kind, and the cells taken back by guard and by the
    endpoint's module, with their worst setup slack at SS at the start."""
    swaps = read_swaps(args.swaps)
    kinds = {}
    for slvt, _ in swaps.values():
        kinds[kind_of(slvt)] = kinds.get(kind_of(slvt), 0) + 1
    print(f"swaps {len(swaps)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda i: -i[1])))
    groups = {}
    with open(args.taken_back) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            head, reason = line.split(": ", 1)
            name, slvt, _, slack = head.split()
            match = re.search(r"(memory input setup|setup|hold|output slew|electrical limit)\b.*? at (?:SS|TT|FF) at (\S+?)(?:,|$)"
                              r"|(output slew|electrical limit)\b.*? at (\S+?)(?:,|$)", reason.strip())
            if not match:
                raise SystemExit(f"{args.taken_back}: reason not understood: {line.strip()}")
            guard, where = match.group(1) or match.group(3), match.group(2) or match.group(4)
            parts = where.split("/")[0].split(".")
            module = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
            key = (guard, module)
            group = groups.setdefault(key, {"count": 0, "kinds": {}, "slacks": []})
            group["count"] += 1
            group["kinds"][kind_of(slvt)] = group["kinds"].get(kind_of(slvt), 0) + 1
            if slack != "-":
                group["slacks"].append(float(slack))
    total = sum(g["count"] for g in groups.values())
    print(f"taken back {total}, by guard and the module of the end that broke it:")
    for (guard, module), group in sorted(groups.items(), key=lambda i: -i[1]["count"]):
        slacks = group["slacks"]
        span = f", start slack {min(slacks):.1f} to {max(slacks):.1f} ps" if slacks else ""
        kinds = ", ".join(f"{k} {c}" for k, c in sorted(group["kinds"].items(), key=lambda i: -i[1]))
        print(f"  {guard} at {module}: {group['count']} ({kinds}){span}")


def compare(args):
    """Setup slack at SS by end: sign-off's timing table (slack rows, in ns)
    against the recovery's last func session (in ps)."""
    stage = {}
    with open(args.stage) as stream:
        for line in stream:
            name, slack = line.rstrip("\n").split("\t")
            stage[name] = float(slack)
    signoff = {}
    with open(args.signoff) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[:3] == ["slack", "max", "setup"]:
                signoff[words[5]] = min(signoff.get(words[5], math.inf), float(words[4]) * 1e3)
    common = sorted(name for name in stage if name in signoff)
    if not common:
        raise SystemExit("no end in both tables")
    differences = sorted((signoff[name] - stage[name], name) for name in common)
    below = [name for name in common if signoff[name] < args.guard]
    print(f"{len(common)} ends in both (stage {len(stage)}, sign-off {len(signoff)}); sign-off less the stage: "
          f"{differences[0][0]:+.3f} ps ({differences[0][1]}) to {differences[-1][0]:+.3f} ps ({differences[-1][1]}), "
          f"mean {sum(d for d, _ in differences) / len(differences):+.3f} ps")
    print(f"worst: stage {min(stage.values()):+.3f} ps, sign-off {min(signoff.values()):+.3f} ps; "
          f"{len(below)} ends under {args.guard:g} ps in sign-off" + (": " + ", ".join(below[:5]) if below else ""))
    return 1 if below else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("predict")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--swaps", required=True)
    p.add_argument("--libs", nargs="+", required=True)
    p.add_argument("-o", "--output", required=True)
    s = commands.add_parser("split")
    s.add_argument("instances")
    m = commands.add_parser("summary")
    m.add_argument("--swaps", required=True)
    m.add_argument("--taken-back", required=True)
    c = commands.add_parser("compare")
    c.add_argument("--stage", required=True)
    c.add_argument("--signoff", required=True)
    c.add_argument("--guard", type=float, default=15.0)
    args = parser.parse_args()
    return {"predict": predict, "split": split, "summary": summary, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
