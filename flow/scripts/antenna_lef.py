# Run-time copy of a cell LEF with the antenna values that the layout has:
# - an antenna cell (CLASS ... ANTENNACELL) keeps its ANTENNADIFFAREA and
#   loses its ANTENNAGATEAREA, since a diode has no gate: check_antennas
#   adds a pin's gate area to the net's, so a diode with a gate area passed
#   nets that break the rule in the GDS (scripts/antenna_gds.py);
# - every other input pin without an ANTENNAGATEAREA gets AREA um2.
# usage: python3 flow/scripts/antenna_lef.py IN.lef OUT.lef AREA
import re
import sys

source, target, area = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().splitlines()
out = [f"# Generated from {source} by flow/scripts/antenna_lef.py: no ANTENNAGATEAREA on antenna cells, "
       f"ANTENNAGATEAREA {area} on input pins that had none"]
macro = None
antenna_cell = False
pin = None
dropped = added = 0
i = 0
while i < len(lines):
    line = lines[i]
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
        antenna_cell = False
    elif macro and words[:1] == ["CLASS"] and "ANTENNACELL" in words:
        antenna_cell = True
    elif macro and words[:2] == ["END", macro]:
        macro = None
    elif macro and words[:1] == ["PIN"]:
        # The pin's block up to its END, looked at as a whole
        name = words[1]
        end = i + 1
        while lines[end].split()[:2] != ["END", name]:
            end += 1
        block = lines[i:end + 1]
        if antenna_cell:
            kept = [l for l in block if not l.split()[:1] == ["ANTENNAGATEAREA"]]
            dropped += len(block) - len(kept)
            block = kept
        elif any(l.split()[:2] == ["DIRECTION", "INPUT"] for l in block) and \
                not any(l.split()[:1] == ["ANTENNAGATEAREA"] for l in block):
            at = next(k for k, l in enumerate(block) if l.split()[:1] == ["DIRECTION"])
            indent = re.match(r"\s*", block[at]).group(0)
            block.insert(at + 1, f"{indent}ANTENNAGATEAREA {area} ;")
            added += 1
        out.extend(block)
        i = end + 1
        continue
    out.append(line)
    i += 1
if dropped == 0:
    sys.exit(f"{source}: no antenna cell with an ANTENNAGATEAREA found")
open(target, "w").write("\n".join(out) + "\n")
print(f"{target}: {dropped} ANTENNAGATEAREA dropped from antenna cells, {added} added to input pins")
