#!/usr/bin/env python3
"""The platform's KLayout DRC deck on every window of a level's GDS.

Sign-off's drc check runs the same deck on a draw of 10 um windows (36 or a fifth of the die,
whichever is more). This script runs it once over the whole die, unchanged (its own tiles and
threads), and counts the markers by rule. A rule counts against the level when sign-off would
judge it: rules that the platform's stock blocks break too are taken from the installed sign-off
command's own list, not copied here, and are printed apart.

    scripts/drc_full.py GDS OUT_DIR

Exit 0 with PASS when no judged rule has a marker, 1 with FAIL otherwise, 2 when the deck could
not run or its report could not be read.
"""
import collections
import os
import pathlib
import shutil
import subprocess
import sys
import time
from xml.etree import ElementTree

DECK = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "drc" / "asap7.lydrc"


def stock_rules():
    """The rules that sign-off does not judge, from the installed command."""
    command = shutil.which("signoff")
    if command is None:
        sys.exit("drc_full: the signoff command is not installed, so the judged rules are unknown")
    root = pathlib.Path(command).resolve().parent.parent
    sys.path.insert(0, str(root))
    try:
        from signoff import asap7
    except ImportError as error:
        sys.exit(f"drc_full: cannot read sign-off's rule list under {root}: {error}")
    return set(asap7.STOCK)


def rule_name(category):
    # The deck's M1.S.2 writes its markers under a blank name, with the rule in the description.
    name = category.split(" :")[0].strip() or "M1.S.2"
    # The deck writes some names twice over ("M1.S.2M1.S.2"); one is the rule.
    half = len(name) // 2
    return name[:half] if name and name == name[:half] * 2 else name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_full.py GDS OUT_DIR")
    gds, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    if not gds.is_file():
        print(f"FAIL drc_full: no GDS at {gds}")
        sys.exit(2)
    if not DECK.is_file():
        print(f"FAIL drc_full: no deck at {DECK}")
        sys.exit(2)
    stock = stock_rules()
    out.mkdir(parents=True, exist_ok=True)
    report, log = out / "drc.lyrdb", out / "drc.log"
    report.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"in_gds={gds.resolve()}",
                                 "-rd", f"report_file={report.resolve()}"], stdout=handle, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    if status != 0 or not report.is_file():
        print(f"FAIL drc_full: the deck stopped (exit {status}) after {minutes:.1f} min; see {log}")
        sys.exit(2)
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        print(f"FAIL drc_full: {report} cannot be read: {error}")
        sys.exit(2)
    root = tree.getroot()
    rules = [rule_name(category.findtext("name")) for category in root.iter("category")
             if category.findtext("name") is not None]
    if not rules:
        print(f"FAIL drc_full: {report} lists no rule, so the deck did not run")
        sys.exit(2)
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for item in root.iter("item"):
        rule = rule_name((item.findtext("category") or "").strip("'"))
        counts[rule] += 1
        if len(places[rule]) < 3:
            places[rule].append((item.findtext("values/value") or "").strip()[:80])
    judged = {rule: count for rule, count in counts.items() if rule not in stock}
    print(f"drc_full: {gds} whole die, {len(set(rules))} rules run in {minutes:.1f} min")
    for rule in sorted(counts):
        kind = "stock" if rule in stock else "JUDGED"
        print(f"  {kind:6} {rule:24} {counts[rule]:7}  {'; '.join(places[rule])}")
    print(f"FIGURE drc_full_markers {sum(judged.values())}")
    print(f"FIGURE drc_full_stock_markers {sum(counts.values()) - sum(judged.values())}")
    if judged:
        print(f"FAIL drc_full: {sum(judged.values())} markers in {len(judged)} judged rules: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())))
        sys.exit(1)
    print("PASS drc_full: no marker in a judged rule on the whole die")


if __name__ == "__main__":
    main()
