"""Antenna ratios on a GDS, with the metal and gates inside the macros.

check_antennas sees neither an SRAM's own wire nor the gates behind a partition's pins, and the
kit's antenna deck lets a diode or driver protect every layer of its net once any metal joins it.
We run a copy of the kit's deck, written at run time, in which a diffusion counts for a layer only
when that layer or a lower one joins it to the gate, so a ratio stands for the metal that is
charged while that layer is etched.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LISTED = 100

# The deck's diode flag, its per-layer ratio and its script folder, and their strict forms.
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode per layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio per layer", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck, encoding="utf-8") as handle:
        text = handle.read()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            raise ValueError(f"the kit's antenna deck has no {name} to make strict ({pattern})")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        raise ValueError("the kit's antenna deck sets no script_dir")
    return text


# cumulative ratio that each metal rule judges
RATIO_OF_RULE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                 "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                 "TopMetal2": "sum_m1_tm2"}


# gate location and the judged ratio of one violation
def describe(rule, values):
    where = ""
    ratios = {}
    for value in values:
        polygon = re.match(r"polygon: \((.*)\)", value)
        if polygon:
            points = [tuple(float(number) for number in point.split(",")) for point in polygon.group(1).split(";")]
            where = (f"gate at ({min(x for x, _ in points):.3f}, {min(y for _, y in points):.3f}) to "
                     f"({max(x for x, _ in points):.3f}, {max(y for _, y in points):.3f})")
        ratio = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if ratio:
            ratios[ratio.group(1)] = float(ratio.group(2))
    layer = rule.split("_", 1)[-1]
    name = RATIO_OF_RULE.get(layer)
    if name and name in ratios:
        return f"{where}, ratio {ratios[name]:.1f}"
    return where or " ".join(values)[:200]


def items_by_rule(report):
    tree = ElementTree.parse(report)
    root = tree.getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name.strip("'")] = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        rules.setdefault(rule, []).append(values)
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []

    def note(line):
        print(line, flush=True)
        lines.append(line)

    def finish(verdict):
        note(f"ANTENNA GDS {verdict}")
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(0 if verdict == "PASS" else 1)

    # strict copy of the kit's deck
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        note("PDK_ROOT is not set")
        finish("FAIL")
    deck_dir = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        note(f"{kit_deck} is missing")
        finish("FAIL")
    if not os.path.isfile(options.gds):
        note(f"{options.gds} is missing")
        finish("FAIL")
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    deck = os.path.join(options.work, "antenna_strict.drc")
    try:
        text = strict_deck(kit_deck, deck_dir)
    except ValueError as error:
        note(str(error))
        finish("FAIL")
    with open(deck, "w", encoding="utf-8") as handle:
        handle.write(text)

    # KLayout run
    database = os.path.join(options.work, "antenna.lyrdb")
    log = os.path.join(options.work, "antenna.log")
    for stale in (database, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(options.gds)}",
               "-rd", f"topcell={options.top}", "-rd", f"report={database}",
               "-rd", f"log={log}", "-rd", f"threads={options.threads}"]
    note(f"antenna deck on {options.top} of {options.gds}, {options.threads} threads")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(options.work, "klayout.out"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        note(f"klayout ended with code {result.returncode}")
        for line in (result.stdout + result.stderr).splitlines()[-10:]:
            note(f"  {line}")
        finish("FAIL")
    if not os.path.isfile(database):
        note(f"klayout wrote no report {database}")
        finish("FAIL")
    if "Executing rule Ant.i" not in result.stdout:
        note("the deck's log does not reach its last rule")
        finish("FAIL")

    # violations by rule
    try:
        rules = items_by_rule(database)
    except ElementTree.ParseError as error:
        note(f"{database} cannot be read: {error}")
        finish("FAIL")
    antenna_rules = [rule for rule in rules if rule.startswith("Ant.")]
    if not any(rule.startswith("Ant.b_") for rule in antenna_rules):
        note(f"{database} has no Ant.b rule, so the deck did not run its metal ratios")
        finish("FAIL")
    total = 0
    listed = 0
    for rule in sorted(rules):
        items = rules[rule]
        total += len(items)
        if items:
            note(f"{rule}: {len(items)}")
        for values in items:
            if listed < LISTED:
                note(f"  {describe(rule, values)}")
                listed += 1
    if total > listed:
        note(f"{total - listed} more violations not listed")
    note(f"{total} violations in {len(antenna_rules)} antenna rules")
    finish("PASS" if total == 0 else "FAIL")


if __name__ == "__main__":
    main()
