# Kit deck at the router's markers

import html
import os
import re
import subprocess
import sys

import pya

gds = os.environ["DECK_GDS"]
entries_file = os.environ["DECK_ENTRIES"]
out = os.path.abspath(os.environ["DECK_OUT"])
source = os.environ["DECK_SOURCE"]
threads = int(os.environ.get("DECK_THREADS", "4"))
margin = float(os.environ.get("DECK_MARGIN", "1.0"))
reach = float(os.environ.get("DECK_REACH", "0.05"))
os.makedirs(out, exist_ok=True)


def fail(message):
    print(f"rule_check_deck: {message}")
    sys.exit(1)


# Write the platform's deck as a plain script with our thread count
# The deck asks for eight threads, more than a shared machine may use here.
with open(source, encoding="utf-8") as file:
    text = file.read()
match = re.search(r"<text>(.*)</text>", text, re.S)
if not match:
    fail(f"no deck text in {source}")
deck_text, count = re.subn(r"^threads\(\d+\)", f"threads({threads})", html.unescape(match.group(1)), flags=re.M)
if count != 1:
    fail(f"found {count} thread settings in {source}, expected 1")
deck = os.path.join(out, "deck.drc")
with open(deck, "w", encoding="utf-8") as file:
    file.write(deck_text)
print(f"rule_check_deck: deck {source}, {threads} threads")

# Read the router's markers
entries = []
with open(entries_file, encoding="utf-8") as file:
    header = file.readline().rstrip("\n").split("\t")
    if header[:4] != ["type", "layer", "sides", "box"]:
        fail(f"unexpected header in {entries_file}: {header}")
    for number, line in enumerate(file, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            box = [float(value) for value in fields[3].split()]
        except (IndexError, ValueError):
            box = []
        if len(fields) < 5 or len(box) != 4:
            fail(f"unparsed line {number} of {entries_file}")
        entries.append({"type": fields[0], "layer": fields[1], "sides": fields[2], "box": pya.DBox(*box)})
if not entries:
    fail(f"no markers in {entries_file}")
print(f"rule_check_deck: {len(entries)} markers from {entries_file}")

# Clip the GDS around each marker into one top cell
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
clips = [entry["box"].enlarged(margin, margin) for entry in entries]
clip_cells = layout.multi_clip(top.cell_index(), [box.to_itype(layout.dbu) for box in clips])
clip_top = layout.create_cell(top.name + "_clips")
for cell in clip_cells:
    clip_top.insert(pya.CellInstArray(cell, pya.Trans()))
clipped = os.path.join(out, "clips.gds")
options = pya.SaveLayoutOptions()
options.select_cell(clip_top.cell_index())
layout.write(clipped, options)
print(f"rule_check_deck: {len(clips)} windows of {2 * margin:.1f} um around the markers in {clipped}")

# Run the deck on the clips
report = os.path.join(out, "deck.lyrdb")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={clipped}", "-rd", f"report_file={report}"]
with open(os.path.join(out, "deck.log"), "w", encoding="utf-8") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False).returncode
if status != 0 or not os.path.exists(report):
    fail(f"the deck failed (status {status}), see {out}/deck.log")

# Read the deck's markers
database = pya.ReportDatabase("")
database.load(report)
markers = []
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        if value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_box():
            box = value.box()
        elif value.is_edge():
            box = value.edge().bbox()
        else:
            fail(f"a marker of {rule} carries no shape")
        markers.append((rule, box))
print(f"rule_check_deck: the deck left {len(markers)} markers in the windows")

# Match the deck's markers to each router marker
# Markers near a window's edge come from the clip itself, so only those within reach of the router's
# box are counted. Rules of the marker's own layer (M3.S.1 for an M3 marker) are kept apart from the
# rest, because the M8 and M9 power straps, cut by every window, leave markers over the whole window.
classes = {}
lines = []
for entry in entries:
    near = entry["box"].enlarged(reach, reach)
    rules = sorted({rule for rule, box in markers if box.overlaps(near) or box.touches(near)})
    own = [rule for rule in rules if rule.startswith(entry["layer"] + ".")]
    other = [rule for rule in rules if rule not in own]
    key = (entry["type"], entry["layer"], entry["sides"])
    found, total, own_seen, other_seen = classes.get(key, (0, 0, set(), set()))
    classes[key] = (found + bool(own), total + 1, own_seen | set(own), other_seen | set(other))
    lines.append("\t".join([entry["type"], entry["layer"], entry["sides"], str(entry["box"]),
                            " ".join(own) or "none", " ".join(other) or "none"]))
with open(os.path.join(out, "deck_entries.tsv"), "w", encoding="utf-8") as file:
    file.write("type\tlayer\tsides\tbox\tlayer rules\tother rules\n" + "\n".join(lines) + "\n")
with open(os.path.join(out, "deck_classes.txt"), "w", encoding="utf-8") as file:
    file.write(f"Kit deck within {reach} um of the router's markers, {gds}\n")
    file.write(f"{'Type':24} {'Layer':6} {'Sides':28} {'Deck':>5} {'Count':>6}  Rules of the layer; other rules\n")
    for key in sorted(classes):
        found, total, own_seen, other_seen = classes[key]
        rules = f"{' '.join(sorted(own_seen)) or 'none'}; {' '.join(sorted(other_seen)) or 'none'}"
        line = f"{key[0]:24} {key[1]:6} {key[2]:28} {found:5d} {total:6d}  {rules}"
        file.write(line + "\n")
        print(f"rule_check_deck: {line}")
flagged = sum(found for found, total, own_seen, other_seen in classes.values())
print(f"rule_check_deck: {flagged} of {len(entries)} router markers have a deck marker of their own layer")
