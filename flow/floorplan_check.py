import os

out = os.environ["FLOORPLAN_OUT"]

# placement of every cell and the pin tiles of every net, for the congestion report
with open(os.path.join(out, "cells.txt"), "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            loc = ctx.getBelLocation(cell.bel)
            dump.write(f"{name} {cell.type} {loc.x} {loc.y}\n")
with open(os.path.join(out, "nets.txt"), "w") as dump:
    for name, net in ctx.nets:
        tiles = set()
        for port in [net.driver] + list(net.users):
            if port.cell is not None and port.cell.bel is not None:
                loc = ctx.getBelLocation(port.cell.bel)
                tiles.add(f"{loc.x},{loc.y}")
        if 1 < len(tiles) <= 64:
            dump.write(name + " " + " ".join(sorted(tiles)) + "\n")

if os.environ.get("FLOORPLAN_APPLIED") == "1":
    regions, members, fills = {}, {}, {}
    with open(os.path.join(out, "placement.txt")) as assignment:
        for line in assignment:
            fields = line.split()
            if fields[0] == "region":
                regions[fields[1]] = tuple(int(value) for value in fields[2:6])
                members[fields[1]] = []
                fills[fields[1]] = " ".join(fields[6:])
            else:
                members[fields[0]].append(fields[1])
    if not regions:
        raise RuntimeError("floorplan check: no regions in " + out + "/placement.txt")

    # every constrained cell must sit inside its own rectangle
    lines = []
    outside = 0
    for name, (x0, y0, x1, y1) in regions.items():
        stray = []
        for cell_name in members[name]:
            cell = ctx.cells[cell_name]
            if cell.bel is None:
                stray.append(cell_name + " unplaced")
                continue
            loc = ctx.getBelLocation(cell.bel)
            if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
                stray.append(f"{cell_name} at {loc.x},{loc.y}")
        outside += len(stray)
        lines.append(f"region {name} {x0} {y0} {x1} {y1} cells {len(members[name])} outside {len(stray)}, {fills[name]}")
        lines += ["  outside " + entry for entry in stray[:20]]

    verdict = "PASS" if outside == 0 else f"FAIL, {outside} cells outside their region"
    with open(os.path.join(out, "floorplan.txt"), "w") as report:
        report.write("\n".join(lines) + f"\nfloorplan: {verdict}\n")
    print("\n".join(lines))
    print("floorplan:", verdict)
    if outside:
        raise RuntimeError(f"floorplan check: {outside} cells outside their region")
