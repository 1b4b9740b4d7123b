# deliberate test bug: the macro of one SRAM wrapper moves 100 um west, off the edge it stands on
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("wrapper", help="SRAM wrapper instance, such as u_cir45")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
with open(args.source) as handle:
    text = handle.read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
start = text.index("\nCOMPONENTS ")
macro = re.compile(rf"- {re.escape(args.wrapper)}\\?/u_macro \S+ \+ FIXED \(\s*(-?\d+)\s+(-?\d+)\s*\)")
match = macro.search(text, start)
if not match:
    raise SystemExit(f"{args.source}: no fixed macro in {args.wrapper}")
moved = str(int(match.group(1)) - 100 * units)
with open(args.target, "w") as handle:
    handle.write(text[:match.start(1)] + moved + text[match.end(1):])
