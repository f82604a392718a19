#!/usr/bin/env python3
"""Antenna ratios on the top's final GDS, counting a diode only at or below the layer judged."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

NAME = "antenna_strict"
DECK = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
RULES = "sg13g2_tech_default.json"
LIMITS = ["Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f", "Ant_g"]
TIMEOUT = 90 * 60

report_path = None
report_lines = []


def say(text=""):
    print(text)
    report_lines.append(text)


def write_report():
    if report_path is None:
        return
    try:
        os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
        with open(report_path, "w") as out:
            out.write("\n".join(report_lines) + "\n")
    except OSError:
        pass


def cannot(reason):
    say(f"{NAME}: CANNOT RUN: {reason}")
    write_report()
    sys.exit(2)


# Rules of the deck
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
CATEGORIES = {"Ant.a": (None, "Ant_a"), "Ant.c": (None, "Ant_c")}
for layer, ratio in METALS:
    CATEGORIES[f"Ant.b_{layer}"] = (ratio, "Ant_b")
    CATEGORIES[f"Ant.e_{layer}"] = (ratio, "Ant_e")
for layer, ratio in VIAS:
    CATEGORIES[f"Ant.d_{layer}"] = (ratio, "Ant_d")
    CATEGORIES[f"Ant.f_{layer}"] = (ratio, "Ant_f")
CATEGORIES.update({"Ant.g": (None, "Ant_g"), "Ant.h": (None, None), "Ant.i": (None, None)})
ORDER = {category: k for k, category in enumerate(CATEGORIES)}


# Strict deck
# The kit's deck protects a net when any diode is on it, even one that only a
# higher metal joins. Here each layer's ratio is set to 0 only when the net,
# joined up to that layer, reaches a diode, and has_diode is always 0, so
# that Ant.b and Ant.d judge every net. Each edit must apply to exactly one
# line; a deck that has changed is not judged.
def strict_deck(deck, path):
    if not os.path.isfile(deck):
        cannot(f"missing deck {deck}")
    deck_dir = os.path.dirname(os.path.abspath(deck))
    substitutions = [
        (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
        (re.escape("{ var =>"), '{ "d" => diode, var =>'),
        (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
        (r"^ *script_dir = .*", f"script_dir = '{deck_dir}'"),
    ]
    with open(deck) as source:
        lines = source.read().split("\n")
    applied = []
    for pattern, replacement in substitutions:
        count = 0
        for k, line in enumerate(lines):
            changed, hits = re.subn(pattern, lambda match: replacement, line, count=1)
            lines[k] = changed
            count += hits
        shown = pattern.replace("\\", "")
        if count != 1:
            cannot(f"'{shown}' is on {count} lines of {deck}, expected on 1")
        applied.append(f"'{shown}' to '{replacement}' ({count} line)")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return deck_dir, applied


def limits(deck_dir):
    path = os.path.join(deck_dir, RULES)
    try:
        with open(path) as source:
            rules = json.load(source)["drc_rules"]
        return path, {key: float(rules[key]) for key in LIMITS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        cannot(f"cannot read the antenna limits from {path}: {error}")


# KLayout run
def run_deck(arguments, deck, folder):
    if not shutil.which("klayout"):
        cannot("no klayout on the path")
    lyrdb = os.path.join(folder, "antenna.lyrdb")
    log = os.path.join(folder, "klayout.log")
    deck_log = os.path.join(folder, "klayout_deck.log")
    for stale in (lyrdb, log, deck_log):
        if os.path.exists(stale):
            os.remove(stale)

    # Absolute paths only: the deck opens a relative report path beside the GDS
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.cell}", "-rd", f"report={os.path.abspath(lyrdb)}",
               "-rd", f"threads={arguments.threads}", "-rd", f"log={os.path.abspath(deck_log)}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            cannot(f"klayout took more than {TIMEOUT // 60} minutes (log {log})")
    seconds = time.time() - start
    with open(log, errors="replace") as source:
        errors = [line.strip() for line in source if re.search(r"\berror\b", line, re.IGNORECASE)]
    if status != 0:
        cannot(f"klayout exited with {status} (log {log})")
    if errors:
        cannot(f"klayout printed '{errors[0][:160]}' (log {log})")
    return lyrdb, seconds


# Report database
def read_lyrdb(path, cell):
    if not os.path.isfile(path):
        cannot(f"missing report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot(f"cannot parse {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("cells") is None:
        cannot(f"{path} is not a KLayout report database")
    if (root.findtext("top-cell") or "").strip() != cell:
        cannot(f"{path} is a report on cell {root.findtext('top-cell')}, not {cell}")

    # Cell placements
    parents = {}
    for entry in root.find("cells"):
        name = (entry.findtext("name") or "").strip()
        variant = (entry.findtext("variant") or "").strip()
        identifier = f"{name}:{variant}" if variant else name
        reference = entry.find("references/ref")
        if reference is not None:
            try:
                trans = kdb.DCplxTrans.from_s(reference.findtext("trans").strip())
            except (AttributeError, RuntimeError):
                cannot(f"{path}: cannot read the placement of cell {identifier}")
            parents[identifier] = ((reference.findtext("parent") or "").strip(), trans, name)

    def to_top(identifier):
        trans = kdb.DCplxTrans()
        seen = set()
        while identifier != cell:
            if identifier not in parents or identifier in seen:
                cannot(f"{path}: cell {identifier} has no placement in {cell}")
            seen.add(identifier)
            parent, step, _ = parents[identifier]
            trans = step * trans
            identifier = parent
        return trans

    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in CATEGORIES:
            cannot(f"{path}: unknown category '{category}'")
        identifier = (item.findtext("cell") or "").strip()
        polygon = None
        values = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            if text.startswith("polygon: ") and polygon is None:
                polygon = kdb.DPolygon.from_s(text[len("polygon: "):])
                if polygon.num_points() < 3 or polygon.area() <= 0:
                    cannot(f"{path}: cannot read '{text[:80]}' in a marker of {category}")
                continue
            match = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", text)
            try:
                values[match.group(1)] = float(match.group(2))
            except (AttributeError, ValueError):
                cannot(f"{path}: cannot read '{text[:80]}' in a marker of {category}")
        if polygon is None:
            cannot(f"{path}: a marker of {category} has no polygon")
        ratio = CATEGORIES[category][0]
        if ratio is not None and ratio not in values:
            cannot(f"{path}: a marker of {category} has no {ratio}")
        home = identifier if identifier == cell else parents.get(identifier, (None, None, identifier))[2]
        markers.append({"category": category, "cell": home, "gate": to_top(identifier) * polygon, "values": values})
    return markers


def placements(gds, cells):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.set_layer_map(kdb.LayerMap(), False)
    layout.read(gds, options)
    counts = {}
    for name in cells:
        target = layout.cell(name)
        if target is None:
            counts[name] = 0
            continue
        iterator = layout.top_cell().begin_instances_rec()
        iterator.targets = [target.cell_index()]
        counts[name] = sum(1 for _ in iterator.each())
    return counts


# Instances holding the gates
def instances(odb, boxes, folder):
    if not shutil.which("openroad"):
        cannot("no openroad on the path")
    script = os.path.join(folder, "instances.tcl")
    log = os.path.join(folder, "instances.log")
    gates = "\n".join(f"  {{{box.left} {box.bottom} {box.right} {box.top}}}" for box in boxes)
    with open(script, "w") as out:
        out.write(f"""read_db {{{os.path.abspath(odb)}}}
set block [ord::get_db_block]
set gates {{
{gates}
}}
set boxes [lmap gate $gates {{lmap value $gate {{ord::microns_to_dbu $value}}}}]

foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set k 0
  foreach gate $boxes {{
    lassign $gate x0 y0 x1 y1
    if {{$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}} {{
      puts "holds\\t$k\\t[expr {{($right - $left) * wide($top - $bottom)}}]\\t[[$inst getMaster] getName]\\t[$inst getName]"
    }}
    incr k
  }}
}}
puts "instances done"
""")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    if status != 0 or "instances done" not in lines:
        cannot(f"openroad could not list the instances of {odb} (log {log})")
    holders = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "holds" and len(fields) == 5:
            holders.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], fields[4].replace("\\", "")))
    named = []
    for k in range(len(boxes)):
        # Smallest holder first
        found = sorted(holders.get(k, []))
        named.append(f"{found[0][2]} ({found[0][1]})" if found else "no instance")
    return named


# Verdict
def figure(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def where(box):
    return f"({figure(box.left)}..{figure(box.right)}, {figure(box.bottom)}..{figure(box.top)})"


def nets(markers, limit_values):
    groups = {}
    for marker in markers:
        base = tuple(sorted((name, value) for name, value in marker["values"].items() if not name.startswith("sum_")))
        key = (marker["cell"], marker["instance"], base or marker["gate"].to_s())
        groups.setdefault(key, []).append(marker)
    found = []
    for (cell, instance, _), members in groups.items():
        categories = sorted({m["category"] for m in members}, key=ORDER.get)
        worst = None
        for category in categories:
            ratio, limit = CATEGORIES[category]
            if ratio is None:
                continue
            value = next(m["values"][ratio] for m in members if m["category"] == category)
            share = value / limit_values[limit]
            if worst is None or share > worst[0]:
                worst = (share, ratio, value, limit_values[limit])
        gates = []
        for member in members:
            if member["gate"] not in gates:
                gates.append(member["gate"])
        found.append((worst[0] if worst else 0.0, cell, instance, categories, worst, gates))
    found.sort(key=lambda net: -net[0])
    return found


def check(arguments):
    global report_path
    report_path = arguments.report
    folder = os.path.dirname(arguments.report) or "."
    os.makedirs(folder, exist_ok=True)
    started = time.time()

    # Inputs
    if not os.path.isfile(arguments.gds):
        cannot(f"missing {arguments.gds}")
    with_database = arguments.odb != "none"
    if with_database and not os.path.isfile(arguments.odb):
        cannot(f"missing {arguments.odb}")
    if with_database and not shutil.which("openroad"):
        cannot("no openroad on the path")
    say(f"  GDS {arguments.gds}, {os.path.getsize(arguments.gds):,} bytes, cell {arguments.cell}")

    # Strict deck and limits
    deck = os.path.join(folder, "strict.drc")
    deck_dir, applied = strict_deck(arguments.deck, deck)
    say(f"  deck {deck}, from {os.path.abspath(arguments.deck)} with")
    for text in applied:
        say(f"    {text}")
    rules, limit_values = limits(deck_dir)
    say(f"  limits from {rules}: " + ", ".join(f"{key} {figure(limit_values[key])}" for key in LIMITS))

    # Markers
    if arguments.lyrdb:
        lyrdb = arguments.lyrdb
        say(f"  report {lyrdb} read as given, deck not run")
    else:
        lyrdb, seconds = run_deck(arguments, deck, folder)
        say(f"  klayout {seconds / 60:.1f} min ({seconds:.0f} s) with {arguments.threads} threads, report {lyrdb}")
    markers = read_lyrdb(lyrdb, arguments.cell)

    # A net that is the same in every placement of a cell comes out once, in
    # that cell, with one example placement. Count the placements in the GDS.
    elsewhere = sorted({m["cell"] for m in markers if m["cell"] != arguments.cell})
    counts = placements(arguments.gds, elsewhere) if elsewhere else {}

    # Instances
    boxes = []
    for marker in markers:
        if marker["gate"].bbox() not in boxes:
            boxes.append(marker["gate"].bbox())
    if not with_database:
        held = ["no database"] * len(boxes)
    elif boxes:
        held = instances(arguments.odb, boxes, folder)
    else:
        held = []
    for marker in markers:
        marker["instance"] = held[boxes.index(marker["gate"].bbox())]

    say(f"  run time {(time.time() - started) / 60:.1f} min")

    tally = {}
    for marker in markers:
        tally[marker["category"]] = tally.get(marker["category"], 0) + 1
    say(f"  {len(markers)} markers" + "".join(f", {category} {tally[category]}" for category in sorted(tally, key=ORDER.get)))

    # Nets
    misses = []
    for _, cell, instance, categories, worst, gates in nets(markers, limit_values):
        text = ", ".join(categories) + ": "
        text += f"{worst[1]} {worst[2]:.2f} against {figure(worst[3])}" if worst else "no ratio in the report"
        shown = ", ".join(where(gate.bbox()) for gate in gates[:2])
        text += f", gate at {shown}" if len(gates) == 1 else f", {len(gates)} gates at {shown}"
        if len(gates) > 2:
            text += f" and {len(gates) - 2} more"
        text += f", in {instance}"
        if cell != arguments.cell:
            text += f", cell {cell}, {counts.get(cell, 0)} placements"
        misses.append(text)

    summary = f"antenna ratios with a diode counted only at or below the layer judged ({arguments.gds})"
    if misses:
        for k, miss in enumerate(misses):
            if k < 20:
                print(f"  miss: {miss}")
            report_lines.append(f"  miss: {miss}")
        if len(misses) > 20:
            print(f"  ... {len(misses) - 20} more")
        say(f"{NAME}: FAIL, {len(misses)} misses: {summary}")
        write_report()
        sys.exit(1)
    say(f"{NAME}: PASS: {summary}")
    write_report()
    sys.exit(0)


# Self-test layouts, in um: (layer, x0, y0, x1, y1)
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
GATE = [
    ("Activ", 0, 0, 2, 1), ("GatPoly", 0.9, -0.3, 1.1, 1.5),   # gate of 0.2 um2
    ("GatPoly", 0.7, 1.5, 1.3, 2.1), ("Cont", 0.92, 1.72, 1.08, 1.88), ("Metal1", 0.6, 1.6, 1.4, 2.2),
    ("Via1", 0.905, 1.805, 1.095, 1.995), ("Metal2", 0, 1.9, 10, 12),   # plate of 101 um2, ratio 505
]
DIODE_ON_METAL1 = [
    ("Activ", 4, 0, 5, 1), ("Cont", 4.42, 0.42, 4.58, 0.58), ("Metal1", 4.3, 0.3, 4.7, 0.7),
    ("Metal1", 4.3, 0.7, 4.7, 1.9), ("Metal1", 1.4, 1.6, 4.7, 1.9),
]
DIODE_ON_METAL3 = [
    ("Activ", 14, 0, 15, 1), ("Cont", 14.42, 0.42, 14.58, 0.58), ("Metal1", 14.3, 0.3, 14.7, 0.7),
    ("Via1", 14.405, 0.405, 14.595, 0.595), ("Metal2", 14.2, 0.2, 15, 1), ("Via2", 14.405, 0.405, 14.595, 0.595),
    ("Via2", 9.405, 11.405, 9.595, 11.595), ("Metal3", 9.2, 0.2, 15, 0.8), ("Metal3", 9.2, 0.8, 9.8, 11.8),
]

LYRDB = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>nlm_top</top-cell>
 <categories/>
 <cells><cell><name>nlm_top</name><variant/><layout-name/><references/></cell></cells>
 <items>
  <item>
   <category>'{category}'</category>
   <cell>nlm_top</cell>
   <values>
    <value>polygon: (0.9,0;0.9,1;1.1,1;1.1,0)</value>
    <value>[#m1_ratio] float: {ratio}</value>
    <value>[#has_diode] float: 0</value>
   </values>
  </item>
 </items>
</report-database>
"""


def write_gds(path, shapes, placed=None):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nlm_top")
    cell = top
    if placed:
        cell = layout.create_cell("gate_cell")
        for x, y in placed:
            top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, y))))
    for layer, *box in shapes:
        cell.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(*box))
    layout.write(path)


def self_test():
    # Fixtures
    folder = "build/hier/fixtures/antenna"
    os.makedirs(folder, exist_ok=True)
    write_gds(f"{folder}/no_diode.gds", GATE)
    write_gds(f"{folder}/diode_on_metal1.gds", GATE + DIODE_ON_METAL1)
    write_gds(f"{folder}/diode_on_metal3.gds", GATE + DIODE_ON_METAL3)
    write_gds(f"{folder}/gate_in_cell.gds", GATE, placed=[(100, 0), (200, 50)])
    for label, category, ratio in [("corrupt", "Ant.b_Metal1", "250"), ("unknown", "Ant.z_Metal1", "250"),
                                   ("bad_value", "Ant.b_Metal1", "250x")]:
        text = LYRDB.format(category=category, ratio=ratio)
        with open(f"{folder}/{label}.lyrdb", "w") as out:
            out.write(text[:-60] if label == "corrupt" else text)
    with open(DECK) as source:
        with open(f"{folder}/changed.drc", "w") as out:
            out.write(source.read().replace("{ var =>", "{ layer =>"))

    # Cases
    good = f"{folder}/no_diode.gds"
    cases = [
        ("no_diode", 1, [f"{folder}/no_diode.gds"], "miss: Ant.b_Metal2, Ant.b_Metal3, "
                                                    "Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: "
                                                    "sum_m1_m2 507.40 against 200, gate at (0.9..1.1, 0..1)"),
        ("diode_on_metal1", 0, [f"{folder}/diode_on_metal1.gds"], "PASS"),
        ("diode_on_metal3", 1, [f"{folder}/diode_on_metal3.gds"], "sum_m1_m2 507.40 against 200"),
        ("gate_in_cell", 1, [f"{folder}/gate_in_cell.gds"], "gate at (100.9..101.1, 0..1), in no database, "
                                                            "cell gate_cell, 2 placements"),
        ("missing_gds", 2, [f"{folder}/none.gds"], "missing"),
        ("changed_deck", 2, [good, "--deck", f"{folder}/changed.drc"], "is on 0 lines"),
        ("corrupt_report", 2, [good, "--lyrdb", f"{folder}/corrupt.lyrdb"], "cannot parse"),
        ("unknown_category", 2, [good, "--lyrdb", f"{folder}/unknown.lyrdb"], "unknown category"),
        ("bad_value", 2, [good, "--lyrdb", f"{folder}/bad_value.lyrdb"], "cannot read"),
    ]
    failed = []
    for label, status, words, pattern in cases:
        report = f"build/hier/selftest/{NAME}/{label}/report.txt"
        command = [sys.executable, __file__, "--gds", *words, "--odb", "none", "--threads", "2", "--report", report]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.strip().splitlines() or [""]
        ok = run.returncode == status and pattern in run.stdout
        print(f"  {label:<22} expected {status}, got {run.returncode}: {lines[-1]}")
        if not ok:
            failed.append(label)
    if failed:
        print(f"{NAME} self-test: FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"{NAME} self-test: PASS: {len(cases)} cases")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/nlm_top/13_final.gds")
    parser.add_argument("--cell", default="nlm_top")
    parser.add_argument("--odb", default="build/nlm_top/13_final.odb", help="or none")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report", default=f"build/hier/{NAME}/report.txt")
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--lyrdb", help="read this KLayout report instead of running the deck")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
    try:
        check(arguments)
    except SystemExit:
        raise
    except Exception as error:
        cannot(str(error).splitlines()[0])


if __name__ == "__main__":
    main()
