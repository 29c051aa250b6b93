import collections
import json
import os

# tiles: x from the left edge (columns 2 to 124 hold logic), y from the top edge
# (rows 2 to 93), block RAM rows at y 22, 46, 70 and 82
REGIONS = [
    ("ports", (2, 14, 23, 86), ["ports"]),
    ("parsers", (2, 76, 38, 93), ["parsers"]),
    ("usb", (52, 2, 78, 8), ["usb"]),
    ("sdram_b", (111, 2, 124, 23), ["sdram1"]),
    ("sdram_a", (106, 24, 124, 62), ["sdram0"]),
    ("trace", (103, 40, 124, 76), ["trace"]),
    ("engine", (24, 2, 110, 36), ["engine"]),
    ("movers", (24, 37, 104, 52), ["movers"]),
    ("store", (24, 44, 102, 72), ["store"]),
    ("dma", (40, 73, 112, 93), ["dma", "ring"]),
]

# logic fill of a region by its own cells
FILL_LIMIT = 0.65

# The static placer legalises block RAMs one by one, so a region whose sites are nearly
# all needed loses one to a RAM legalised before it. Every RAM is therefore constrained,
# and each region keeps a tenth of its sites spare.
RAM_FILL_LIMIT = 0.92

# units by instance path, and the source files whose registers and carries belong to them
UNITS = {
    "ports": ("g_port", ["fs_rx_port", "fs_rgmii_rx", "fs_rgmii_tx", "fs_speed_bridge", "fs_rx_clock_monitor"]),
    "parsers": ("u_core.g_parser", ["fs_parser", "fs_toeplitz"]),
    "movers": ("u_core.g_mover", ["fs_mover"]),
    "sdram0": ("u_fabric.g_ctrl[0]", ["fs_sdram_ctrl"]),
    "sdram1": ("u_fabric.g_ctrl[1]", ["fs_sdram_ctrl"]),
    "engine": ("u_core.u_engine", ["fs_engine", "fs_flow_table", "fs_engine_queue", "fs_engine_close_queue"]),
    "store": ("u_core.u_page_store", ["fs_page_store"]),
    "dma": ("u_core.u_ring_manager.u_dma", ["fs_page_dma", "fs_dma_chunks"]),
    "ring": ("u_core.u_ring_manager", ["fs_ring_manager", "fs_page_pool", "fs_completion_arb"]),
    "fabric": ("u_fabric", ["fs_mem_fabric", "fs_sdram_io"]),
    "consumer": ("u_consumer", ["fs_page_consumer"]),
    "trace": ("u_trace", ["fs_trace"]),
    "usb": ("u_usb_bridge", ["fs_usb_bridge"]),
    "host": ("u_host_regs", ["fs_host_regs", "fs_core_regs", "fs_hash_key", "fs_mdio", "fs_reset_ctrl"]),
}
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# The static placer solves without regions and meets them only when it legalises, by
# searching outward from each cell's solved position, which with every cell of a unit
# constrained had not finished after 30 minutes. Under it only the block RAMs are
# constrained. They are legalised first, and the logic is then solved around them.
CONSTRAINED_TYPES = {
    "static": ("DP16KD",),
    "heap": PLACED_TYPES,
}


def source_module(cell):
    for part in cell["attributes"].get("src", "").split("|"):
        name = part.split(":")[0]
        if name.startswith("rtl/"):
            return name.rsplit("/", 1)[-1][:-3]
    return None


def label_cells(path, passes=40, fanout=12):
    # Synthesis names most cells after a neighbouring net, which can belong to another
    # unit, so a cell's unit is taken from what survives: the instance path of memories,
    # the source file of registers and carries, and otherwise the plurality of the
    # labelled cells around it.
    module = json.load(open(path))["modules"]["fs_top"]
    cells = module["cells"]
    owners = collections.defaultdict(list)
    for unit, (_, files) in UNITS.items():
        for name in files:
            owners[name].append(unit)
    prefixes = sorted(((prefix, unit) for unit, (prefix, _) in UNITS.items()), key=lambda item: -len(item[0]))

    # seeds
    label, allowed = {}, {}
    for name, cell in cells.items():
        if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
            for prefix, unit in prefixes:
                if name.startswith(prefix + ".") or name.startswith(prefix + "["):
                    label[name] = unit
                    break
            continue
        source = source_module(cell)
        if cell["type"] in ("TRELLIS_FF", "CCU2C") and source in owners:
            if len(owners[source]) == 1:
                label[name] = owners[source][0]
            else:
                allowed[name] = set(owners[source])

    # neighbours through nets of small fanout, so that clocks, resets and enables do not vote
    net_cells = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    net_cells[bit].append(name)
    neighbours = collections.defaultdict(list)
    for members in net_cells.values():
        if 1 < len(members) <= fanout + 1:
            for name in members:
                neighbours[name].extend(other for other in members if other != name)

    # grow from the seeds
    for _ in range(passes):
        found = {}
        for name in cells:
            if name in label:
                continue
            votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
            if name in allowed:
                votes = collections.Counter({unit: count for unit, count in votes.items() if unit in allowed[name]})
            ranked = votes.most_common(2)
            if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
                found[name] = ranked[0][0]
        if not found:
            break
        label.update(found)
    return label


def netlist_name(name, label):
    # packing keeps the netlist name and may add a suffix after a dollar sign
    while name not in label and "$" in name[1:]:
        name = name.rsplit("$", 1)[0]
    return name


def apply(ctx):
    out = os.environ["FLOORPLAN_OUT"]
    constrained = CONSTRAINED_TYPES[os.environ.get("FLOORPLAN_PLACER", "static")]
    label = label_cells(os.environ["FLOORPLAN_NETLIST"])

    capacity = collections.defaultdict(collections.Counter)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in PLACED_TYPES:
            loc = ctx.getBelLocation(bel)
            for region, (x0, y0, x1, y1), _ in REGIONS:
                if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                    capacity[region][kind] += 1

    region_of = {unit: region for region, _, units in REGIONS for unit in units}
    members = collections.defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type not in constrained:
            continue
        unit = label.get(netlist_name(name, label))
        if unit in region_of:
            members[region_of[unit]].append((name, cell.type))

    problems = []
    with open(os.path.join(out, "placement.txt"), "w") as assignment:
        for region, (x0, y0, x1, y1), units in REGIONS:
            ctx.createRectangularRegion(region, x0, y0, x1, y1)
            used = collections.Counter(kind for _, kind in members[region])
            fills = []
            for kind in constrained:
                if used[kind]:
                    fill = used[kind] / max(capacity[region][kind], 1)
                    fills.append(f"{kind} {used[kind]}/{capacity[region][kind]} ({fill:.0%})")
                    if fill > (RAM_FILL_LIMIT if kind == "DP16KD" else FILL_LIMIT):
                        problems.append(f"{region}: {kind} fill {fill:.0%} over the limit")
            assignment.write(f"region {region} {x0} {y0} {x1} {y1} " + (", ".join(fills) or "nothing to constrain") + "\n")
            for name, _ in members[region]:
                ctx.constrainCellToRegion(name, region)
                assignment.write(f"{region} {name}\n")
            if not members[region] and constrained == PLACED_TYPES:
                problems.append(f"{region}: no cells found for {' '.join(units)}")
    if problems:
        raise RuntimeError("floorplan: " + "; ".join(problems))


if "ctx" in globals():
    apply(ctx)
