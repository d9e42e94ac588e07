#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py TARGETS.toml DATABASE.odb CONFIG.mk
import fnmatch
import re
import sys
import tomllib

import odb

failures = []


def verdict(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def config_value(config_text, name):
    found = re.findall(rf"^\s*export\s+{name}\s*:?=\s*(\S+)\s*$", config_text, re.M)
    return found[-1] if found else None


def microns(value):
    return value / DBU


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


targets_path, odb_path, config_path = sys.argv[1:4]
with open(targets_path, "rb") as handle:
    targets = tomllib.load(handle)
with open(config_path) as handle:
    config = handle.read()

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
DBU = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
print(f"design {block.getName()}, {len(insts)} instances, die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um")

# ROUTING LAYERS
for key, setting in (("max_routing_layer", "MAX_ROUTING_LAYER"), ("min_routing_layer", "MIN_ROUTING_LAYER")):
    if key in targets:
        value = config_value(config, setting)
        verdict(f"layers/{setting}", value == targets[key], f"flow sets {value}, target {targets[key]}")

tech = db.getTech()
top_level = tech.findLayer(targets["max_routing_layer"]).getRoutingLevel()
high_pins = []
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                high_pins.append(bterm.getName())
signal_high = [name for name in high_pins if block.findNet(name) is None or block.findNet(name).getSigType() not in ("POWER", "GROUND")]
verdict("layers/pins", not signal_high, f"{len(signal_high)} signal pins above {targets['max_routing_layer']}")

if "supply_pin_layer" in targets:
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    supply_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    verdict("layers/supply_pins", supply_layers == {targets["supply_pin_layer"]},
            f"supply pins on {sorted(supply_layers) or 'no layer'}, target {targets['supply_pin_layer']}")

# UTILIZATION AND OUTLINE
if "utilization" in targets:
    area = 0
    for inst in insts:
        master = inst.getMaster()
        if master.getType().startswith("CORE") and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    low, high = targets["utilization"] - targets["utilization_tolerance"], targets["utilization"] + targets["utilization_tolerance"]
    verdict("utilization", low <= utilization <= high, f"{utilization:.3f}, target {low:.3f} to {high:.3f}")

if "aspect" in targets:
    aspect = core.dx() / core.dy()
    verdict("aspect", abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"],
            f"core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um, width over height {aspect:.3f}, target {targets['aspect']}")

# PIN SIDES
sides = targets.get("pin_sides", {})
edge_slack = 2 * DBU
wrong = []
unplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    net = bterm.getNet()
    if net is not None and net.getSigType() in ("POWER", "GROUND"):
        continue
    expected = [side for side, patterns in sides.items() if matches(name, patterns)]
    if not expected:
        wrong.append(f"{name} (no side planned)")
        continue
    box = bterm.getBBox()
    if box.xMin() == 0 and box.xMax() == 0 and box.yMin() == 0 and box.yMax() == 0:
        unplaced.append(name)
        continue
    side = expected[0]
    if side == "west":
        ok = box.xMin() <= die.xMin() + edge_slack
    elif side == "east":
        ok = box.xMax() >= die.xMax() - edge_slack
    elif side == "north":
        ok = box.yMax() >= die.yMax() - edge_slack
    elif side == "south":
        ok = box.yMin() <= die.yMin() + edge_slack
    else:
        region = targets["pin_regions"][side]
        x0, y0, x1, y1 = (round(value * DBU) for value in region)
        ok = x0 <= box.xMin() and box.xMax() <= x1 and y0 <= box.yMin() and box.yMax() <= y1
    if not ok:
        wrong.append(f"{name} (planned {side})")
verdict("pins/placed", not unplaced, f"{len(unplaced)} unplaced pins {unplaced[:5]}")
verdict("pins/sides", not wrong, f"{len(wrong)} pins off their planned side {wrong[:8]}")

# MACROS
macros = [inst for inst in insts if inst.getMaster().isBlock()]
for name, plan in targets.get("macro", {}).items():
    chosen = [inst for inst in macros if fnmatch.fnmatchcase(inst.getMaster().getName(), name)]
    verdict(f"macros/{name}/count", len(chosen) == plan["count"], f"{len(chosen)} placed, planned {plan['count']}")
    if "orientation" in plan:
        off = [inst.getName() for inst in chosen if inst.getOrient() != plan["orientation"]]
        verdict(f"macros/{name}/orientation", not off, f"{len(off)} not {plan['orientation']} {off[:4]}")
    if plan.get("halo_um"):
        small = []
        for inst in chosen:
            halo = inst.getHalo()
            if halo is None or min(microns(halo.xMin()), microns(halo.yMin()), microns(halo.xMax()), microns(halo.yMax())) < plan["halo_um"]:
                small.append(inst.getName())
        verdict(f"macros/{name}/keep_out", not small, f"{len(small)} without a keep-out of {plan['halo_um']} um {small[:4]}")

if "lane_order" in targets:
    lanes = [block.findInst(name) for name in targets["lane_order"]]
    missing = [name for name, inst in zip(targets["lane_order"], lanes) if inst is None]
    verdict("lanes/present", not missing, f"missing {missing}")
    if not missing:
        tops = [inst.getBBox().yMax() for inst in lanes]
        verdict("lanes/order", tops == sorted(tops, reverse=True), "lane 0 north, in order southwards" if tops == sorted(tops, reverse=True) else f"tops {[microns(v) for v in tops]}")
        east = [die.xMax() - inst.getBBox().xMax() for inst in lanes]
        verdict("lanes/east_edge", max(east) <= targets["lane_edge_um"] * DBU,
                f"largest gap to the east edge {microns(max(east)):.2f} um, limit {targets['lane_edge_um']}")
        gaps = [lanes[index].getBBox().yMin() - lanes[index + 1].getBBox().yMax() for index in range(len(lanes) - 1)]
        verdict("lanes/channels", max(gaps) <= targets["channel_um"] * DBU and min(gaps) >= 0,
                f"channels {min(microns(g) for g in gaps):.2f} to {max(microns(g) for g in gaps):.2f} um, limit {targets['channel_um']}")

# SCAN CHAINS
def is_flop(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith(("ICG", "DLL"))


flops = [inst for inst in insts if is_flop(inst.getMaster())]
plain = [inst.getName() for inst in flops if not matches(inst.getMaster().getName(), targets["scan_flops"])]
verdict("scan/flops", not plain, f"{len(flops)} flops, {len(plain)} not scan flops {plain[:4]}")


def next_on_chain(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "INPUT":
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if is_flop(master) and pin == "SI":
                return iterm.getInst(), "flop"
            if master.getName().startswith("DLL") and pin == "D":
                return iterm.getInst(), "latch"
            if re.match(r"(BUF|INV|HB)", master.getName()):
                return iterm.getInst(), "buffer"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm, "port"
    return None, None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


chains = []
on_chain = set()
broken = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if not fnmatch.fnmatchcase(bterm.getName(), targets["scan_in"]):
        continue
    net = bterm.getNet()
    length = 0
    end = None
    for _ in range(len(insts) + 2):
        if net is None:
            break
        thing, kind = next_on_chain(net)
        if kind is None:
            break
        if kind == "port":
            end = thing.getName()
            break
        if kind == "flop":
            length += 1
            on_chain.add(thing.getName())
        net = output_net(thing)
    if end is None or not fnmatch.fnmatchcase(end, targets["scan_out"]):
        broken.append(bterm.getName())
    chains.append((bterm.getName(), length, end))
for name, length, end in chains:
    print(f"  chain {name} -> {end}: {length} flops")
verdict("scan/chains", len(chains) == targets["chains"] and not broken,
        f"{len(chains)} chains, planned {targets['chains']}, broken {broken}")
lengths = [length for _, length, _ in chains]
if lengths:
    verdict("scan/balance", max(lengths) - min(lengths) <= targets["chain_spread"],
            f"lengths {min(lengths)} to {max(lengths)}, spread limit {targets['chain_spread']}")
missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
verdict("scan/coverage", not missing and bool(flops), f"{len(missing)} scan flops on no chain {missing[:4]}")

print(f"{len(failures)} floorplan or scan targets missed")
sys.exit(1 if failures else 0)
