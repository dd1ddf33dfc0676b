#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
import tomllib

SIDES = ("west", "east", "north", "south")
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Cell sizes and classes, and the order and direction of routing layers."""
    sizes = {}
    classes = {}
    layers = []
    directions = {}
    for path in paths:
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif words[0] == "DIRECTION" and layer and macro is None:
                directions[layer] = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                macro = None
                layer = None
    return sizes, classes, layers, directions


def section_text(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(text, section):
    """The '- name ... ;' statements of a DEF section, as token lists."""
    result = []
    for chunk in section_text(text, section).split(";"):
        tokens = chunk.split()
        if tokens and tokens[0] == "-":
            result.append(tokens[1:])
    return result


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    design["die"] = [int(v) / units for v in corners]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count * step / units))
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        positions = {(int(start) + i * int(step)) / units for i in range(int(count))}
        tracks.setdefault((layer, axis), set()).update(positions)
    design["tracks"] = tracks

    components = []
    for tokens in statements(text, "COMPONENTS"):
        place = None
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[i + 2]) / units, int(tokens[i + 3]) / units, DEF_ORIENT[tokens[i + 5]], token)
        components.append((tokens[0], tokens[1], place))
    design["components"] = components

    pins = {}
    for tokens in statements(text, "PINS"):
        joined = " ".join(tokens)
        use = re.search(r"\+ USE (\w+)", joined)
        layers = re.findall(r"\+ LAYER (\S+)", joined)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        pins[tokens[0]] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "location": location}
    design["pins"] = pins

    nets = {}
    for tokens in statements(text, "NETS"):
        nets[tokens[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(tokens[1:]))
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section_text(text, "SPECIALNETS")))
    return design


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def trace_chains(design, masters, classes, inputs, outputs):
    """Follow each scan input through SI and QN pins, buffer trees and
    hardened blocks' own chains, to a scan output."""
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin.replace("\\", ""))] = net

    def fanout(net):
        """The pins that a net reaches, through any buffers on it."""
        reached = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                pin = pin.replace("\\", "")
                if pin == "A" and re.match(r"(BUF|HB)", masters.get(inst, "")) and (inst, "Y") in pin_net:
                    todo.append(pin_net[(inst, "Y")])
                else:
                    reached.append((inst, pin))
        return reached

    chains = {}
    for port in inputs:
        net = pin_net.get(("PIN", port))
        flops = []
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            reached = fanout(net)
            ends = [pin for inst, pin in reached if inst == "PIN" and pin in outputs]
            if ends:
                end = ends[0]
                break
            net = None
            for inst, pin in reached:
                master = masters.get(inst, "")
                if pin == "SI" and master.startswith("SDF"):
                    flops.append(inst)
                    net = pin_net.get((inst, "QN"))
                    break
                block_pin = re.match(r"scan_in\[(\d+)\]$", pin)
                if block_pin and classes.get(master, "").startswith("BLOCK"):
                    net = pin_net.get((inst, f"scan_out[{block_pin.group(1)}]"))
                    break
        chains[port] = (flops, end)
    return chains


def clock_domains(design, masters, clocks):
    """The clock ports that reach each flop's clock pin, through buffers,
    inverters and clock gates."""
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin.replace("\\", ""))] = net
    reached = {}
    for clock in clocks:
        todo = [pin_net.get(("PIN", clock))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                pin = pin.replace("\\", "")
                master = masters.get(inst, "")
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    todo.append(pin_net.get((inst, "Y")))
                elif pin == "CLK" and master.startswith("ICG"):
                    todo.append(pin_net.get((inst, "GCLK")))
                elif pin == "CLK" and re.match(r"(DFF|SDF)", master):
                    reached.setdefault(inst.replace("\\", ""), set()).add(clock)
    return reached


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {what}: {detail}")
        if not ok:
            self.failures += 1

    def not_applicable(self, what, detail):
        print(f"N/A   {what}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--prefix", required=True, help="the level's prefix in the settings, tile or top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells, macros and blocks")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes, classes, layer_order, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    report = Report()

    def setting(name):
        key = f"{args.prefix}_{name}"
        if key not in settings:
            sys.exit(f"check_floorplan: {args.settings} has no {key}")
        return settings[key]

    def level(layer):
        if layer not in layer_order:
            sys.exit(f"check_floorplan: {layer} is no routing layer of the technology LEF")
        return layer_order.index(layer)

    # outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure", "").endswith("_aspect")]
    if not goals:
        sys.exit(f"check_floorplan: {args.limits} has no aspect goal")
    goal = goals[0]
    formula = goal.get("value", "")
    if formula == "die_width_um / die_height_um":
        ratio = width / height
    elif formula == "die_height_um / die_width_um":
        ratio = height / width
    else:
        sys.exit(f"check_floorplan: aspect formula '{formula}' is not understood")
    report.check(goal["min"] <= ratio <= goal["max"], "aspect",
                 f"die {width:.3f} x {height:.3f} um, {formula} {ratio:.3f} within [{goal['min']}, {goal['max']}]")

    # core margins
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
    row_height = heights[0] if heights else 0.27
    core_x0 = min(r[0] for r in rows)
    core_x1 = max(r[0] + r[2] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_y1 = max(r[1] for r in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    margins = (core_x0 - die_x0, die_x1 - core_x1, core_y0 - die_y0, die_y1 - core_y1)
    report.check(min(margins[:2]) >= float(setting("margin_x_min")) - 1e-6 and min(margins[2:]) >= float(setting("margin_y")) - 1e-6,
                 "core margins", "left %.3f, right %.3f, bottom %.3f, top %.3f um" % margins)

    # cells, blocks and keep-outs
    masters = {name: master for name, master, _ in design["components"]}
    cells = []
    blocks = []
    unplaced = []
    cell_area = 0.0
    for name, master, place in design["components"]:
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF size for {master}")
        kind = classes.get(master, "CORE")
        if kind.startswith("CORE SPACER"):
            continue
        if place is None:
            unplaced.append(name)
            continue
        w, h = sizes[master]
        if "90" in place[2] or place[2] == "R270":
            w, h = h, w
        box = (place[0], place[1], place[0] + w, place[1] + h)
        cell_area += w * h
        (blocks if kind.startswith("BLOCK") else cells).append((name, master, place, box))
    report.check(not unplaced, "placed", f"{len(unplaced)} cells unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

    outside = [name for name, _, _, box in cells
               if box[0] < core_x0 - 1e-6 or box[1] < core_y0 - 1e-6 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6]
    report.check(not outside, "cells in the core", f"{len(outside)} outside" + (f", first {outside[0]}" if outside else ""))

    # utilization of cells, taps and blocks over the core, placed and as
    # projected to the routed layout
    placed_util = 100.0 * cell_area / core_area
    if f"{args.prefix}_util_final" not in settings:
        if f"{args.prefix}_growth_after_place" in settings:
            sys.exit(f"check_floorplan: {args.settings} gives {args.prefix}_growth_after_place but no {args.prefix}_util_final")
        report.not_applicable("utilization", f"placed {placed_util:.1f}%, no target, since the specification sets none "
                              f"for this level and {args.settings} gives no {args.prefix}_util_final")
    else:
        target = float(setting("util_final"))
        growth = float(setting("growth_after_place"))
        tolerance = 2.0
        projected = placed_util * (1 + growth / 100)
        report.check(placed_util <= target and abs(projected - target) <= tolerance, "utilization",
                     f"placed {placed_util:.1f}%, with {growth:.0f}% growth to routing {projected:.1f}%, target {target:.0f} +- {tolerance:.0f}%")

    # macros and hardened blocks
    orient = settings.get(f"{args.prefix}_macro_orient")
    tile_master = settings.get(f"{args.prefix}_tile_master", "vfa_tile")
    if orient is None:
        report.check(not blocks, "macros", f"{len(blocks)} where the settings place none")
    else:
        # with a tile master named, the first orientation is the tiles' and
        # the second that of every other macro, as the floorplan reads them
        if f"{args.prefix}_tile_master" in settings and len(orient) == 2:
            wanted = {name: orient[0] if master == tile_master else orient[1] for name, master, _, _ in blocks}
            allowed = f"{tile_master} {orient[0]}, other macros {orient[1]}"
        else:
            wanted = {name: None for name, _, _, _ in blocks}
            allowed = f"allowed {' '.join(orient)}"
        wrong = [f"{name} {place[2]} {place[3]}" for name, _, place, _ in blocks
                 if place[2] not in orient or (wanted[name] and place[2] != wanted[name]) or place[3] != "FIXED"]
        kinds = sorted({f"{master} {place[2]}" for _, master, place, _ in blocks})
        report.check(blocks and not wrong, "macro orientation",
                     f"{len(blocks)} fixed ({', '.join(kinds)}), wanted {allowed}" + (f"; {wrong[0]} and {len(wrong) - 1} more" if wrong else ""))
        halo = float(setting("block_halo"))
        crowded = []
        for name, _, _, box in blocks:
            x0, y0, x1, y1 = box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo
            crowded += [f"{cell} by {name}" for cell, master, _, cbox in cells
                        if not classes.get(master, "").startswith("CORE WELLTAP")
                        and cbox[0] < x1 - 1e-6 and cbox[2] > x0 + 1e-6 and cbox[1] < y1 - 1e-6 and cbox[3] > y0 + 1e-6]
        overlaps = [f"{a[0]} and {b[0]}" for i, a in enumerate(blocks) for b in blocks[i + 1:]
                    if a[3][0] < b[3][2] and b[3][0] < a[3][2] and a[3][1] < b[3][3] and b[3][1] < a[3][3]]
        report.check(not crowded and not overlaps, "macro keep-outs",
                     f"{len(crowded)} cells within {halo} um of a macro, {len(overlaps)} macros overlapping"
                     + (f"; {(crowded + overlaps)[0]}" if crowded or overlaps else ""))
        channel_max = settings.get(f"{args.prefix}_tile_channel_max")
        if channel_max is not None:
            column = sorted((box for _, master, _, box in blocks if master == tile_master), key=lambda b: b[1])
            gaps = [upper[1] - lower[3] for lower, upper in zip(column, column[1:])]
            report.check(len(column) > 1 and max(gaps) <= float(channel_max) + 1e-6, "tile channels",
                         f"{len(column)} tiles, channels {', '.join(f'{g:.2f}' for g in gaps)} um, at most {channel_max}")

    # pins: sides, layers, corners, tracks and the slots of each edge
    pin_layers = setting("pin_layers")
    keepout = float(setting("pin_corner_keepout"))
    spacing = int(setting("pin_spacing_tracks"))
    side_patterns = [(side, settings[f"{args.prefix}_pins_{side}"]) for side in SIDES if f"{args.prefix}_pins_{side}" in settings]
    if not side_patterns:
        sys.exit(f"check_floorplan: {args.settings} gives no {args.prefix}_pins_<side>")
    side_patterns.sort(key=lambda entry: "*" in entry[1])
    signal_pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {"west": ("x", die_x0), "east": ("x", die_x1), "south": ("y", die_y0), "north": ("y", die_y1)}
    problems = {"side": [], "layer": [], "corner": [], "track": []}
    per_side = {side: 0 for side in SIDES}
    for name, pin in signal_pins.items():
        side = next((side for side, patterns in side_patterns if any(fnmatch.fnmatchcase(base_name(name), p) for p in patterns)), None)
        if side is None:
            problems["side"].append(f"{name} has no side in the settings")
            continue
        if pin["location"] is None or not pin["layers"]:
            problems["side"].append(f"{name} is not placed")
            continue
        per_side[side] += 1
        x, y = pin["location"]
        layer = pin["layers"][0]
        axis, edge = edges[side]
        along = y if axis == "x" else x
        low, high = (die_y0, die_y1) if axis == "x" else (die_x0, die_x1)
        if abs((x if axis == "x" else y) - edge) > 0.1:
            problems["side"].append(f"{name} not on the {side} edge")
        if layer not in pin_layers:
            problems["layer"].append(f"{name} on {layer}")
        if along - low < keepout - 1e-6 or high - along < keepout - 1e-6:
            problems["corner"].append(name)
        if not any(abs(along - t) < 1e-3 for t in design["tracks"].get((layer, "Y" if axis == "x" else "X"), ())):
            problems["track"].append(f"{name} at {along:.3f} on {layer}")
    counts = ", ".join(f"{side} {count}" for side, count in per_side.items() if count)
    passed = {"side": f"{len(signal_pins)} signal pins, {counts}",
              "layer": f"all on {' or '.join(pin_layers)}",
              "corner": f"none within {keepout} um of a corner",
              "track": "all on a track of their layer"}
    for what, found in problems.items():
        report.check(not found, f"pin {what}s", passed[what] if not found else f"{found[0]} and {len(found) - 1} more")

    clock_pin = settings.get(f"{args.prefix}_clock_pin")
    if clock_pin is not None:
        location = signal_pins.get(clock_pin, {}).get("location")
        middle = (die_y0 + die_y1) / 2
        report.check(location is not None and abs(location[0] - die_x0) < 0.1 and abs(location[1] - middle) <= 1.0,
                     "clock pin", f"{clock_pin} at {location}, mid-height of the west edge at y {middle:.3f}")

    rails = {round(core_y0 + i * row_height, 3) for i in range(len(rows) + 1)}
    for side, count in per_side.items():
        if not count:
            continue
        axis = edges[side][0]
        wanted = "HORIZONTAL" if axis == "x" else "VERTICAL"
        low, high = (die_y0, die_y1) if axis == "x" else (die_x0, die_x1)
        slots = 0
        for layer in pin_layers:
            if directions.get(layer) != wanted:
                continue
            positions = [t for t in design["tracks"].get((layer, "Y" if axis == "x" else "X"), ())
                         if low + keepout <= t <= high - keepout and not (axis == "x" and round(t, 3) in rails)]
            slots += len(positions) // spacing
        report.check(count <= slots, f"{side} edge slots",
                     f"{count} pins in {slots} slots of {' and '.join(pin_layers)} at {spacing}-track spacing")

    # scan
    flops = [(name, master) for name, master, _ in design["components"] if re.match(r"(DFF|SDF)", master)]
    scan_flops = {name for name, master in flops if master.startswith("SDF")}
    share = 100.0 * len(scan_flops) / len(flops) if flops else 0.0
    report.check(flops and share == 100.0, "scan share", f"{len(scan_flops)} of {len(flops)} flops are scan flops ({share:.1f}%)")

    if f"{args.prefix}_scan_domains" in settings:
        domains = settings[f"{args.prefix}_scan_domains"]
        bits = [first + i for _, first, count in zip(domains[0::3], map(int, domains[1::3]), map(int, domains[2::3])) for i in range(count)]
    else:
        bits = list(range(int(setting("scan_chains"))))
    chain_max = int(setting("scan_chain_max"))
    inputs = [f"scan_in[{bit}]" for bit in bits]
    outputs = {f"scan_out[{bit}]" for bit in bits}
    chains = trace_chains(design, masters, classes, inputs, outputs)
    lengths = [len(chains[port][0]) for port in inputs]
    broken = [port for port in inputs if chains[port][1] != port.replace("scan_in", "scan_out")]
    covered = set()
    for port in inputs:
        covered.update(name.replace("\\", "") for name in chains[port][0])
    report.check(not broken and covered == {name.replace("\\", "") for name in scan_flops} and max(lengths) <= chain_max, "scan chains",
                 f"{len(inputs)} chains of {', '.join(map(str, lengths))} flops, at most {chain_max}, "
                 f"{len(covered)} of {len(scan_flops)} scan flops on them" + (f"; {', '.join(broken)} not reaching their own output" if broken else ""))

    # each chain in its own clock domain, where the level has several
    if f"{args.prefix}_scan_domains" in settings:
        chain_clock = {f"scan_in[{first + i}]": clock
                       for clock, first, count in zip(domains[0::3], map(int, domains[1::3]), map(int, domains[2::3])) for i in range(count)}
        reached = clock_domains(design, masters, sorted(set(domains[0::3])))
        mixed = []
        for port in inputs:
            for name in chains[port][0]:
                clocks = reached.get(name.replace("\\", ""), set())
                if clocks != {chain_clock[port]}:
                    mixed.append(f"{name} on the {chain_clock[port]} chain {port} clocked by {' and '.join(sorted(clocks)) or 'no clock port'}")
        per_clock = ", ".join(f"{clock} {sum(1 for port in inputs if chain_clock[port] == clock)}" for clock in dict.fromkeys(domains[0::3]))
        report.check(not mixed, "scan clock domains",
                     f"chains by clock {per_clock}, every flop clocked by its chain's clock only" if not mixed
                     else f"{mixed[0]} and {len(mixed) - 1} more")

    # no chain ends on a synchronizer's first stage, which a level with
    # several clock domains must name
    if f"{args.prefix}_scan_domains" in settings or f"{args.prefix}_sync_first_stage" in settings:
        first_stage = setting("sync_first_stage")
        pattern = re.compile(" ".join(first_stage) if isinstance(first_stage, list) else first_stage)
        stages = [name for name in scan_flops if pattern.search(name.replace("\\", ""))]
        ends = [f"{port} ends on {chains[port][0][-1]}" for port in inputs
                if chains[port][0] and pattern.search(chains[port][0][-1].replace("\\", ""))]
        report.check(stages and not ends, "scan chain ends",
                     f"no chain ends on one of {len(stages)} synchronizer first stages" if stages and not ends
                     else ends[0] if ends else f"no scan flop matches {pattern.pattern}, so the ends can't be told")

    # routing and supply layers
    routing = limits.get("routing", {})
    top = setting("route_top")
    bottom = setting("route_bottom")
    strap = setting("strap_layer")
    report.check(top == routing.get("top_layer") and level(bottom) <= level(top), "routing layers",
                 f"signals {bottom} to {top}, limit {routing.get('top_layer')}")
    high_pins = [name for name, pin in signal_pins.items() if pin["layers"] and level(pin["layers"][0]) > level(top)]
    report.check(not high_pins, "signal pins under the top layer", f"{len(high_pins)} above {top}")
    supply_top = routing.get("top_supply_layer")
    grid = {layer for layer in design["special_layers"] if layer in layer_order}
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check(strap == supply_top and grid and max(map(level, grid)) <= level(supply_top) and supply_pins == {strap}, "supply layers",
                 f"grid {' '.join(sorted(grid, key=level)) or 'missing'}, supply pins on {' '.join(sorted(supply_pins)) or 'none'}, limit {supply_top}")

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} checks")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
