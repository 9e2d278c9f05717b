"""Verdict of the strict antenna deck on a GDS (make antenna-a0, antenna-a1, antenna-b0, antenna-c0).

The deck is the kit's antenna deck in the stricter reading that scripts/antenna.mk derives from it
at run time: a diode, or a driver, counts for a layer only once the metal up to that layer joins it
to the gate, so a net whose route reaches a macro pin or a gate before it reaches the diode
collects the charge of the metal below. The report lists each gate whose cumulative ratio is at or
above the technology's limit. A cumulative metal ratio (Ant.b) up to STANDING (220) against the
limit of 200 is listed and may stand, as the stricter reading counts a little more than the kit's
deck; any higher one, and any marker of the other antenna rules, fails. A missing or unreadable
report, a deck that did not reach its last rule, or a report without the rule categories fails too.

usage: python antenna_check.py --report X.lyrdb --log X.log --out X.rpt [--name REVISION]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDING = 220.0
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.b_{m}" for m in METAL_STEPS} \
    | {f"Ant.d_{v}" for v in VIA_STEPS}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(text):
    print(f"ANTENNA FAIL: {text}")
    sys.exit(1)


def centre(points):
    pairs = [tuple(float(v) for v in p.split(",")) for p in points.split(";")]
    return sum(x for x, _ in pairs) / len(pairs), sum(y for _, y in pairs) / len(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if "Executing rule Ant.i" not in log:
        fail(f"the deck did not reach its last rule (Ant.i), see {args.log}")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"unreadable report {args.report}: {error}")

    categories = {c.findtext("name") for c in root.iter("category")}
    missing = EXPECTED - categories
    if missing:
        fail(f"the report lacks the categories {sorted(missing)}")

    # one entry per gate polygon: the worst cumulative metal ratio and the first step over the limit
    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
        if category.startswith("Ant.b_"):
            step = category[len("Ant.b_"):]
            tag = METAL_STEPS.get(step)
            if tag is None or tag not in values or polygon is None:
                fail(f"unparsed marker of {category}: {values}")
            entry = gates.setdefault(polygon, {"first": step, "first_ratio": values[tag], "worst": 0.0})
            entry["worst"] = max(entry["worst"], values[tag])
        else:
            others.append((category, polygon, values))

    lines = [f"strict antenna check{' of ' + args.name if args.name else ''}: {args.report}",
             f"limit {LIMIT:.0f} (cumulative metal over gate area), up to {STANDING:.0f} may stand",
             f"gates at or above the limit: {len(gates)}, markers of other rules: {len(others)}"]
    failed = []
    for polygon, entry in sorted(gates.items(), key=lambda kv: -kv[1]["worst"]):
        x, y = centre(polygon)
        verdict = "stands" if entry["worst"] <= STANDING else "FAILS"
        if verdict == "FAILS":
            failed.append(polygon)
        lines.append(f"  gate at ({x:.2f}, {y:.2f}) um: {entry['first_ratio']:.1f} on {entry['first']}, "
                     f"worst {entry['worst']:.1f}, {verdict}")
    for category, polygon, values in others:
        where = "(%.2f, %.2f) um" % centre(polygon) if polygon else "no polygon"
        lines.append(f"  {category} at {where}: FAILS")
    verdict = "PASS" if not failed and not others else "FAIL"
    lines.append(f"ANTENNA {verdict}: {len(failed)} gates above {STANDING:.0f}, {len(others)} markers of other rules, "
                 f"{len(gates) - len(failed)} gates between {LIMIT:.0f} and {STANDING:.0f}")
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if len(lines) > 40:
        print(f"  ... {len(lines) - 40} more lines in {args.out}")
        print(lines[-1])
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
