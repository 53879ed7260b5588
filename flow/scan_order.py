# Scan chain order by clock leaf

import os
import sys

from openroad import Design, Tech

stage_in, stage_out = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/load.tcl")
design.readDb(stage_in)
block = design.getBlock()
dbu = block.getDefUnits()

chains = int(os.environ["SCAN_CHAINS"])
apb_chains = int(os.environ["SCAN_APB_CHAINS"])


def fail(message):
    sys.exit(f"scan_order: {message}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def driver(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_point(term):
    _, x, y = term.getAvgXY()
    return x, y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
by_name = {flop.getName(): flop for flop in scan_flops}
print(f"scan_order: {len(scan_flops)} scan flops in {stage_in}", flush=True)

# Walk up the clock tree from every leaf to its port
parent = {}
root_of = {}


def clock_root(net):
    path = []
    while net is not None and net.getName() not in root_of:
        path.append(net)
        if net.getBTerms():
            parent[net.getName()] = None
            root_of[net.getName()] = net.getBTerms()[0].getName()
            break
        source = driver(net)
        cell = source.getInst() if source is not None else None
        clock = cell.findITerm("CLK") or cell.findITerm("A") if cell is not None else None
        if clock is None or clock.getNet() is None or len(path) > 64:
            root_of[net.getName()] = None
            break
        parent[net.getName()] = clock.getNet().getName()
        net = clock.getNet()
    root = root_of.get(net.getName()) if net is not None else None
    for step in path:
        root_of[step.getName()] = root
    return root


def ancestors(name):
    found = []
    while name is not None:
        found.append(name)
        name = parent.get(name)
    return found


domains = {"core_clk": [], "apb_pclk": []}
for flop in scan_flops:
    leaf = flop.findITerm("CLK").getNet()
    root = clock_root(leaf) if leaf is not None else None
    if root not in domains:
        fail(f"{flop.getName()} is clocked from {root}, not from a clock port")
    domains[root].append(flop)

# Trace the stitched chains from each port buffer to its output gate.
# Placement repair can have put buffers between a flop and the next scan input.
gates = {}
heads = []
for index in range(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    buffer = block.findInst(f"scan_in_buffer_{index}")
    gate = block.findInst(f"scan_out_gate_{index}")
    if port is None or buffer is None or gate is None or buffer.findITerm("A").getNet() != port.getNet():
        fail(f"chain {index} has no port buffer or output gate from the stitching stage")
    heads.append(buffer.findITerm("Y").getNet())
    gates[gate.getName()] = index


def scan_loads(net):
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if (inst.getName() in by_name and pin == "SI") or (inst.getName() in gates and pin == "A"):
            found.append(term)
        elif is_buffer(inst):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                found += scan_loads(output.getNet())
    return found


old_chains = []
old_source = {}
tap = {}
traced = set()
for index, head in enumerate(heads):
    flops = []
    net = head
    source = ("head", index)
    while True:
        reached = scan_loads(net)
        if len(reached) != 1:
            fail(f"chain {index} reaches {len(reached)} scan inputs from {net.getName()}")
        inst = reached[0].getInst()
        tap[source] = reached[0].getNet()
        if inst.getName() in gates:
            if gates[inst.getName()] != index:
                fail(f"chain {index} ends at {inst.getName()}")
            old_source[inst.getName()] = source
            break
        if inst.getName() in traced:
            fail(f"chain {index} meets {inst.getName()} a second time")
        traced.add(inst.getName())
        flops.append(inst)
        old_source[inst.getName()] = source
        source = inst.getName()
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"{inst.getName()} has no net on QN")
    old_chains.append(flops)
    print(f"scan_order: chain {index} traced, {len(flops)} flops", flush=True)
missing = [flop.getName() for flop in scan_flops if flop.getName() not in traced]
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

# Keep each synchronizer as one segment, first stage then second, so that no
# chain ends on a first stage. The second stage is the flop whose D the first
# stage drives, directly or through one inverter.


def loads(net, depth):
    found = []
    for term in net.getITerms() if net is not None else []:
        inst = term.getInst()
        if not term.isInputSignal():
            continue
        if inst.getName() in by_name:
            if term.getMTerm().getName() == "D":
                found.append(inst)
        elif depth > 1:
            output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if output is not None:
                found += loads(output.getNet(), depth - 1)
    return found


second_of = {}
for flop in scan_flops:
    if ".stage1_q" not in flop.getName():
        continue
    second = loads(flop.findITerm("QN").getNet(), 2)
    if len(second) != 1:
        fail(f"no single second stage for {flop.getName()}")
    if by_name[second[0].getName()] not in domains[clock_root(flop.findITerm("CLK").getNet())]:
        fail(f"{flop.getName()} and its second stage are on different clocks")
    second_of[flop.getName()] = second[0]
seconds = {flop.getName() for flop in second_of.values()}

# Time the clock network alone, from an ideal edge at each clock port. Only the
# arrival of one leaf against another matters here, so the mode constraints
# are left to the repair stage.
print("scan_order: timing the clock tree", flush=True)
design.evalTclString(" ".join([
    "create_clock -name core_clk -period $::env(CLOCK_PERIOD_PS) [get_ports core_clk];",
    "create_clock -name apb_clk -period 10000 [get_ports apb_pclk];",
    "set_propagated_clock [all_clocks];",
    "set_parasitics;",
    "set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER);",
    "estimate_parasitics -placement",
]))

# Take the early arrival at the fast corner, where hold is checked
lines = design.evalTclString(" ".join([
    "set lines {};",
    "foreach pin [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {lib_pin_name == CLK}] {",
    "lappend lines \"[get_property $pin arrival_min_rise] [get_full_name [get_cells -of_objects $pin]]\" };",
    "join $lines \\n",
])).splitlines()
arrival = {}
for line in lines:
    value, name = line.split(" ", 1)
    arrival[name.replace("\\", "")] = float(value)
for flop in scan_flops:
    if flop.getName().replace("\\", "") not in arrival:
        fail(f"no clock arrival at {flop.getName()}")


def flop_arrival(flop):
    return arrival[flop.getName().replace("\\", "")]


# Take the arrival at each tree net from its driver, or 0 at the port. The walk
# goes by object rather than by name, because the escaped brackets in the tree
# net names do not survive a pattern.
lines = design.evalTclString(" ".join([
    "set lines {}; set seen {};",
    "set todo [get_nets -of_objects [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {lib_pin_name == CLK}]];",
    "while {[llength $todo]} {",
    "set net [lindex $todo 0]; set todo [lrange $todo 1 end];",
    "set name [get_full_name $net];",
    "if {[dict exists $seen $name]} continue; dict set seen $name 1;",
    "set source [get_pins -quiet -of_objects $net -filter {direction == output}];",
    "if {[llength $source] != 1} continue;",
    "lappend lines \"[get_property $source arrival_min_rise] $name\";",
    "set input [get_pins -quiet -of_objects [get_cells -of_objects $source] -filter {lib_pin_name == CLK || lib_pin_name == A}];",
    "if {[llength $input] == 1} { lappend todo [get_nets -of_objects $input] } };",
    "join $lines \\n",
])).splitlines()
tree_arrival = {}
for line in lines:
    value, name = line.split(" ", 1)
    tree_arrival[name.replace("\\", "")] = float(value)
for name in parent:
    if parent[name] is not None and name.replace("\\", "") not in tree_arrival:
        fail(f"no clock arrival at tree net {name}")


def net_arrival(name):
    return tree_arrival.get(name.replace("\\", ""), 0.0)


# Hold at a crossing sees the capture clock late and the launch clock early
# below the last net that both share, at the 5% OCV of the constraints. The
# risk of a crossing is that difference, relative to a crossing within a leaf.
derate = 0.05


def risk(launch_arrival, launch_net, capture_arrival, capture_net):
    shared = set(ancestors(launch_net))
    common = next(name for name in ancestors(capture_net) if name in shared)
    return capture_arrival - launch_arrival + derate * (launch_arrival + capture_arrival - 2 * net_arrival(common))


# Group the segments of a domain by the leaf net on their clock pins
class Leaf:
    def __init__(self, net):
        self.net = net
        self.units = []

    def finish(self):
        points = [centre(flop) for unit in self.units for flop in unit]
        self.x = sum(point[0] for point in points) // len(points)
        self.y = sum(point[1] for point in points) // len(points)
        self.arrival = sum(flop_arrival(flop) for unit in self.units for flop in unit) / len(points)


def leaves_of(flops):
    leaves = {}
    for flop in flops:
        if flop.getName() in seconds:
            continue
        pair = second_of.get(flop.getName())
        unit = [flop, pair] if pair is not None else [flop]
        net = flop.findITerm("CLK").getNet()
        leaves.setdefault(net.getName(), Leaf(net)).units.append(unit)
    for leaf in leaves.values():
        leaf.finish()
    return list(leaves.values())


# A crossing costs its wire, and also its risk beyond the hold budget, which
# hold repair would otherwise pay for with buffers
budget = float(os.environ["SCAN_HOLD_BUDGET"])
skew_weight = float(os.environ["SCAN_SKEW_WEIGHT"])
costs = {}


def step_cost(first, second):
    key = (first.net.getName(), second.net.getName())
    if key not in costs:
        excess = max(0.0, risk(first.arrival, key[0], second.arrival, key[1]) - budget)
        costs[key] = abs(first.x - second.x) + abs(first.y - second.y) + skew_weight * excess * dbu
    return costs[key]


def path_cost(order):
    return sum(step_cost(first, second) for first, second in zip(order, order[1:]))


def link(first, second):
    return 0.0 if first is None or second is None else step_cost(first, second)


# Reach of a move along the order, in leaves
window = 24


def improve(order):
    """Reverse short stretches and move short runs of leaves while the cost drops."""
    count = len(order)
    passes = 0
    improved = True
    while improved and passes < 20:
        improved = False
        passes += 1

        # Reverse a stretch, which turns the crossings inside it around
        for i in range(count - 1):
            before = order[i - 1] if i > 0 else None
            inside = 0.0
            for j in range(i + 1, min(count, i + window)):
                inside += step_cost(order[j], order[j - 1]) - step_cost(order[j - 1], order[j])
                after = order[j + 1] if j + 1 < count else None
                delta = (link(before, order[j]) + link(order[i], after) - link(before, order[i])
                         - link(order[j], after) + inside)
                if delta < -1:
                    order[i:j + 1] = order[i:j + 1][::-1]
                    improved = True
                    break

        # Move a run of up to three leaves to a nearby gap
        for size in (1, 2, 3):
            i = 0
            while i + size <= count:
                run_first, run_last = order[i], order[i + size - 1]
                before = order[i - 1] if i > 0 else None
                after = order[i + size] if i + size < count else None
                saving = link(before, run_first) + link(run_last, after) - link(before, after)
                best = None
                for gap in range(max(0, i - window), min(count, i + size + window) + 1):
                    if i <= gap <= i + size:
                        continue
                    left = order[gap - 1] if gap > 0 else None
                    right = order[gap] if gap < count else None
                    delta = link(left, run_first) + link(run_last, right) - link(left, right) - saving
                    if delta < -1 and (best is None or delta < best[0]):
                        best = (delta, gap)
                if best is not None:
                    gap = best[1]
                    run = order[i:i + size]
                    if gap < i:
                        order[gap:i + size] = run + order[gap:i]
                    else:
                        order[i:gap] = order[i + size:gap] + run
                    improved = True
                i += 1
    return passes


def leaf_path(units, entry_point, exit_point):
    """Units of one leaf from the one nearest the entry to the one nearest the exit."""
    def point(unit):
        return centre(unit[0]) if len(unit) == 1 else centre(unit[-1])
    remaining = list(units)
    first = min(remaining, key=lambda unit: distance(centre(unit[0]), entry_point))
    remaining.remove(first)
    last = None
    if remaining and exit_point is not None:
        last = min(remaining, key=lambda unit: distance(point(unit), exit_point))
        remaining.remove(last)
    path = [first]
    while remaining:
        nearest = min(remaining, key=lambda unit: distance(point(path[-1]), centre(unit[0])))
        remaining.remove(nearest)
        path.append(nearest)
    if last is not None:
        path.append(last)

    # Shorten the path by reversing stretches, with both ends held
    improved = True
    while improved:
        improved = False
        for i in range(1, len(path) - 2):
            for j in range(i + 1, len(path) - 1):
                before = distance(point(path[i - 1]), centre(path[i][0])) + distance(point(path[j]), centre(path[j + 1][0]))
                after = distance(point(path[i - 1]), centre(path[j][0])) + distance(point(path[i]), centre(path[j + 1][0]))
                if after < before and all(len(unit) == 1 for unit in path[i:j + 1]):
                    path[i:j + 1] = path[i:j + 1][::-1]
                    improved = True
    return path


def tree_order(leaves, start_point):
    """Leaves in the order of a walk down the clock tree, nearest branch first."""
    children = {}
    below = {}
    for leaf in leaves:
        path = ancestors(leaf.net.getName())
        for child, node in zip(path, path[1:]):
            if child not in children.setdefault(node, []):
                children[node].append(child)
        for node in path:
            below.setdefault(node, []).append(leaf)
    by_net = {leaf.net.getName(): leaf for leaf in leaves}

    def place(node):
        members = below[node]
        return (sum(leaf.x for leaf in members) // len(members), sum(leaf.y for leaf in members) // len(members))

    order = []

    def walk(node, point):
        if node in by_net:
            order.append(by_net[node])
            point = (by_net[node].x, by_net[node].y)
        branches = list(children.get(node, []))
        while branches:
            nearest = min(branches, key=lambda item: distance(place(item), point))
            branches.remove(nearest)
            point = walk(nearest, point)
        return point

    walk(ancestors(leaves[0].net.getName())[-1], start_point)
    return order


def order_domain(name, flops, start_point):
    leaves = leaves_of(flops)
    order = tree_order(leaves, start_point)
    if len(order) != len(leaves):
        fail(f"{name}: {len(order)} of {len(leaves)} leaves reached from the clock port")
    tree_cost = path_cost(order)
    passes = improve(order)
    print(f"scan_order: {name}: {len(order)} leaves, order cost {tree_cost / dbu:.0f} to "
          f"{path_cost(order) / dbu:.0f} in {passes} passes", flush=True)

    # Walk each leaf from the end of the previous one towards the next leaf
    units = []
    point = start_point
    for k, leaf in enumerate(order):
        following = (order[k + 1].x, order[k + 1].y) if k + 1 < len(order) else None
        path = leaf_path(leaf.units, point, following)
        units += path
        point = centre(path[-1][-1])
    return units


def split(units, count):
    size = sum(len(unit) for unit in units)
    parts = [[] for _ in range(count)]
    taken = 0
    for unit in units:
        parts[min(count - 1, taken * count // size)].extend(unit)
        taken += len(unit)
    return parts


south_west = (block.getCoreArea().xMin(), block.getCoreArea().yMin())
core_parts = split(order_domain("core_clk", domains["core_clk"], south_west), chains - apb_chains)
apb_parts = split(order_domain("apb_pclk", domains["apb_pclk"], south_west), apb_chains)
new_chains = core_parts + apb_parts
if sum(len(flops) for flops in new_chains) != len(scan_flops):
    fail(f"{sum(len(flops) for flops in new_chains)} of {len(scan_flops)} scan flops ordered")


# Measure the QN to SI wire, the leaf crossings and those over the hold budget
def measure(chain_list):
    wire = 0
    crossings = 0
    over = 0
    worst = 0.0
    for flops in chain_list:
        for launch, capture in zip(flops, flops[1:]):
            wire += distance(pin_point(launch.findITerm("QN")), pin_point(capture.findITerm("SI")))
            launch_net = launch.findITerm("CLK").getNet().getName()
            capture_net = capture.findITerm("CLK").getNet().getName()
            if launch_net != capture_net:
                crossings += 1
                crossing_risk = risk(flop_arrival(launch), launch_net, flop_arrival(capture), capture_net)
                if crossing_risk > budget:
                    over += 1
                worst = max(worst, crossing_risk)
    return wire / dbu, crossings, over, worst


before = measure(old_chains)

# Restitch every scan input whose predecessor changes. A new link takes the
# net where the old link of the same predecessor began its scan load, so that
# a scan input that placement repair moved off a critical QN net behind a
# buffer stays off it.
changed = 0
for index, flops in enumerate(new_chains):
    source = ("head", index)
    sinks = [(flop.getName(), flop.findITerm("SI")) for flop in flops]
    gate = block.findInst(f"scan_out_gate_{index}")
    sinks.append((gate.getName(), gate.findITerm("A")))
    for name, term in sinks:
        if old_source[name] != source:
            term.disconnect()
            term.connect(tap[source])
            changed += 1
        source = name
    print(f"scan_order: chain {index}: {len(flops)} flops from scan_in[{index}] to scan_out[{index}]", flush=True)

after = measure(new_chains)
print(f"scan_order: {changed} scan inputs restitched")
print("scan_order: chain lengths " + " ".join(str(len(flops)) for flops in new_chains))
for label, figures in (("before", before), ("after", after)):
    wire, crossings, over, worst = figures
    print(f"scan_order: {label}: QN to SI wire {wire:.0f} um, {crossings} leaf crossings, "
          f"{over} over the hold budget, worst risk {worst:.1f} ps")
design.writeDb(stage_out)
