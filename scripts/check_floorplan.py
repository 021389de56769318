import json
import os

record = os.environ.get("CORVINA_FLOORPLAN", "floorplan.json")
with open(record) as handle:
    plan = json.load(handle)


def inside(location, box):
    return box[0] <= location.x <= box[2] and box[1] <= location.y <= box[3]


def separation(a, b):
    across = max(a[0] - b[2], b[0] - a[2]) - 1
    along = max(a[1] - b[3], b[1] - a[3]) - 1
    return max(across, along)


failures = []
controls = plan["controls"]
receivers = plan["receivers"]
if not controls and not receivers:
    failures.append("the plan has no region")

# control squares apart, every cell of an instance in its own square and in no other
boxes = [entry["box"] for entry in controls]
for k in range(len(boxes)):
    for j in range(k + 1, len(boxes)):
        if separation(boxes[k], boxes[j]) < plan["gap"]:
            failures.append(f"control squares {k} and {j} are {separation(boxes[k], boxes[j])} tiles apart")
own, foreign = [], []
for entry in controls:
    counts = [0, 0]
    for name in entry["cells"]:
        location = ctx.getBelLocation(ctx.cells[name].bel)
        if inside(location, entry["box"]):
            counts[0] += 1
        else:
            failures.append(f"{name} at ({location.x},{location.y}) outside control square {entry['copy']}")
        if any(inside(location, box) for j, box in enumerate(boxes) if j != entry["copy"]):
            counts[1] += 1
            failures.append(f"{name} at ({location.x},{location.y}) inside another control square")
    if len(entry["cells"]) == 0:
        failures.append(f"control square {entry['copy']} has no cells")
    own.append(counts[0])
    foreign.append(counts[1])

# receivers in their boxes
in_box = []
for entry in receivers:
    count = 0
    for name in entry["cells"]:
        location = ctx.getBelLocation(ctx.cells[name].bel)
        if inside(location, entry["box"]):
            count += 1
        else:
            failures.append(f"{name} at ({location.x},{location.y}) outside receiver box {entry['bank']}")
    in_box.append(count)

for failure in failures[:20]:
    print(f"floorplan-check: FAIL {failure}")
if failures:
    raise RuntimeError(f"floorplan-check: {len(failures)} failures")
print(f"floorplan-check: PASS, control cells in their own square {own} of "
      f"{[len(entry['cells']) for entry in controls]}, in another square {foreign}, squares {boxes}, "
      f"receiver cells in their boxes {in_box} of {[len(entry['cells']) for entry in receivers]}, "
      f"boxes {[entry['box'] for entry in receivers]}")
