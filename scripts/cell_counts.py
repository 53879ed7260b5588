# Cell and power counts of a run

import collections
import io
import json
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import table  # noqa: E402

LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "kirksville_reg_eco.limits.toml")
STAGES = ("3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco", "6_final")
COUNTED = ("3_place", "4_cts", "5_1_grt", "6_final")
TREES = ("4_cts", "6_final")
FLAVOURS = ("SL", "L", "R")
POWER_KEYS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")

# Roles and kinds by instance name, SRAM branches ahead of the builder's clkbuf_*
CLOCK_ROLES = (("SRAM branch buffers", r"clkbuf_sram"), ("split buffers", r"clksplit_\d+$"),
               ("repeaters", r"clkrepeat_\d+$"), ("delay buffers", r"clkdelay_\d+$"),
               ("builder buffers", r"(clkbuf_|delaybuf_)"), ("builder dummy loads", r"clkload\d"))
HOLD_KINDS = (("hold buffers", r"hold\d+$"), ("SRAM hold cells", r"sram_hold_\d+$"),
              ("ECO hold buffers", r"eco_hold_\d+$"))
REPAIR_KINDS = (("load slew buffers", r"load_slew\d+$"), ("wire buffers", r"wire\d+$"),
                ("rebuffers", r"rebuffer\d+$"), ("split buffers", r"split\d*$"), ("gate clones", r"clone\d+$"),
                ("input port buffers", r"input\d+$"), ("output port buffers", r"output\d+$"),
                ("scan input buffers", r"scan_in_buffer_\d+$"),
                ("scan output buffers and gates", r"scan_out_(buffer|gate)_\d+$"))
PHYSICAL = ("tap cells", "fill cells", "decap cells", "SRAMs")
CELL_GROUPS = ((("fakeram",), "SRAMs"), (("TAPCELL",), "tap cells"), (("FILLER",), "fill cells"),
               (("DECAP",), "decap cells"), (("ICG",), "clock gates"), (("SDF", "DFF", "DHL", "DLL"), "registers"))
NAME_GROUPS = ((CLOCK_ROLES, "clock tree cells"), (HOLD_KINDS, "hold cells"), (REPAIR_KINDS, "repair and port buffers"))


def say(message):
    print(f"cell_counts: {message}", file=sys.stderr, flush=True)


def stop(message):
    say(f"ERROR {message}")
    os._exit(1)


def need(*parts):
    path = os.path.join(*parts)
    if not os.path.isfile(path):
        stop(f"no file {path}")
    return path


def match(kinds, name):
    return next((label for label, pattern in kinds if re.match(pattern, name)), None)


def flavour(master):
    return (re.findall(r"_ASAP7_75t_(SL|L|R)$", master) or [None])[0]


def group(name, master):
    by_cell = next((label for prefixes, label in CELL_GROUPS if master.startswith(prefixes)), None)
    return by_cell or next((label for kinds, label in NAME_GROUPS if match(kinds, name)), "other logic")


def output_of(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def end_kind(iterm):
    """Kind of the pin that ends a hold chain. An output port's own buffer counts as the port."""
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "SRAM pin"
    if master.getName().startswith("SDF") and pin == "SI":
        return "scan input"
    if master.isSequential() and pin == "D":
        return "flop D pin"
    driven = output_of(iterm.getInst())
    if driven and driven.getNet() and any(port.getIoType() == "OUTPUT" for port in driven.getNet().getBTerms()):
        return "output port"
    return "other logic input"


def hold_chains(block):
    """End kinds of the chains through each hold cell, chains of each kind, and ends at buffers."""
    kinds = collections.defaultdict(set)
    chains = collections.Counter()
    through = collections.Counter()
    for inst in block.getInsts():
        if not match(HOLD_KINDS, inst.getName()):
            continue
        net = output_of(inst).getNet()
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and not match(HOLD_KINDS, iterm.getInst().getName())]
        ends = [end_kind(iterm) for iterm in loads] + ["output port" for port in net.getBTerms()]
        through.update("port" if re.match(r"input\d+$", load.getInst().getName()) else "buffer"
                       for load, end in zip(loads, ends)
                       if end == "other logic input" and re.match(r"(BUF|INV)", load.getInst().getMaster().getName()))
        cell = inst
        while cell is not None and match(HOLD_KINDS, cell.getName()):
            kinds[cell.getName().replace("\\", "")].update(ends)
            source = next(iterm for iterm in cell.getITerms() if iterm.isInputSignal()).getNet()
            driver = source.getFirstOutput() if source else None
            cell = driver.getInst() if driver else None
        chains.update(ends)
    return kinds, chains, through


def counts(values):
    return [f"{value:,}" for value in values]


# Check every input, then read the databases
build = sys.argv[1] if len(sys.argv) == 2 else stop("give the build folder")
flow = os.path.join(build, "flow")
signoff = os.path.join(build, "signoff", "kirksville_reg_eco")
databases = {stage: need(flow, f"{stage}.odb") for stage in STAGES}
log_path, stat_path = need(flow, "5_3_eco.log"), need(flow, "reports", "synth_stat.txt")
report_path, power_path = need(signoff, "report.json"), need(signoff, "power", "instances.tsv")
# Hold the tables back until every input has been read, so that a run that stops prints none
sys.stdout = io.StringIO()
masters = {}
for stage, path in databases.items():
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        stop(f"cannot read {path}")
    block = db.getChip().getBlock()
    masters[stage] = {inst.getName().replace("\\", ""): inst.getMaster().getName() for inst in block.getInsts()}
    say(f"read {path}, {len(masters[stage]):,} instances")
    if stage == "6_final":
        chain_kinds, chain_counts, through = hold_chains(block)
        nets = {inst.getName().replace("\\", ""): output_of(inst).getNet() for inst in block.getInsts()
                if match(CLOCK_ROLES, inst.getName())}
        leaves = {name for name, net in nets.items() if net and any(
            load.getInst().getMaster().isSequential() and not load.isOutputSignal() for load in net.getITerms())}
    odb.dbDatabase.destroy(db)

# Hold cells by stage and chain end
columns = (("clock tree", "4_cts", "3_place", "hold buffers"), ("global route", "5_1_grt", "4_cts", "hold buffers"),
           ("global route SRAM", "5_1_grt", "4_cts", "SRAM hold cells"), ("ECO", "5_3_eco", "5_2_route", None))
inserted = [{name for name in masters[stage] if name not in masters[before] and match(HOLD_KINDS, name)
             and label in (None, match(HOLD_KINDS, name))} for _, stage, before, label in columns]
owner = {name: min(kinds) if len(kinds) == 1 else "more than one kind" for name, kinds in chain_kinds.items()}
chain_counts["all chains"] = sum(chain_counts.values())
rows = []
for kind in ("scan input", "flop D pin", "SRAM pin", "other logic input", "output port", "more than one kind", "all chains"):
    cells = set(owner) if kind == "all chains" else {name for name, end in owner.items() if end == kind}
    rows.append([kind, f"{chain_counts[kind]:,}" if kind != "more than one kind" else ""]
                + counts([len(cells & stage) for stage in inserted] + [len(cells)]))
if set().union(*inserted) - set(owner):
    stop(f"{len(set().union(*inserted) - set(owner)):,} inserted hold cells are not on a chain in 6_final.odb")
print("Hold cells in ``6_final.odb`` by the stage that inserted them and the kind of pin that ends their chains.\n")
print("\n".join(table(["chain ends at", "chains"] + [name for name, *_ in columns] + ["cells"], rows)))
print(f"\nOf the {chain_counts['other logic input']:,} chains that end at other logic, "
      f"{sum(through.values()):,} end at a buffer or inverter, {through['port']:,} of them an input port buffer.\n")

# ECO swaps: the setup and hold rounds of the stage's log, and the clock trim's own list
with open(log_path) as file:
    log = file.read()
swap_line = r"^eco: \S+ \S+_ASAP7_75t_\w+ to \S+_ASAP7_75t_\w+\n"
swaps = collections.defaultdict(list)
for lines, kind, count in re.findall(rf"((?:{swap_line})*)^eco: (setup|hold) flavour round, .*, (\d+) cells swapped$",
                                     log, re.M):
    swaps[kind] += re.findall(r"eco: (\S+) (\S+) to (\S+)", lines)
    if len(re.findall(swap_line, lines, re.M)) != int(count):
        stop(f"{log_path}: a {kind} round of {count} swaps lists {len(re.findall(swap_line, lines, re.M))}")
summary = re.search(r"^eco: (\d+) cells to a faster flavour for setup, (\d+) to a slower one for hold;", log, re.M)
if len(re.findall(swap_line, log, re.M)) != len(swaps["setup"]) + len(swaps["hold"]) or \
        (summary is None and not re.search(r"^eco: (nothing to repair|repair is off)", log, re.M)) or \
        (summary and [int(value) for value in summary.groups()] != [len(swaps["setup"]), len(swaps["hold"])]):
    stop(f"{log_path}: swap lines outside a round, or no summary that matches them")
trim = re.search(r"^eco: (\d+) clock tree cells to a slower flavour for skew$", log, re.M)
if trim:
    with open(need(flow, "5_3_eco_clock_swaps.txt")) as file:
        swaps["clock skew"] = [tuple(entry.split()) for entry in file.read().splitlines() if entry.strip()]
    if any(len(entry) != 3 for entry in swaps["clock skew"]) or len(swaps["clock skew"]) != int(trim.group(1)):
        stop(f"{flow}/5_3_eco_clock_swaps.txt: not {trim.group(1)} lines of instance, old cell and new cell")
changed = {name for name, master in masters["5_3_eco"].items() if masters["5_2_route"].get(name) not in (None, master)}
rows = []
for kind in ("clock skew", "setup", "hold"):
    names = {name for name, _, _ in swaps[kind]}
    if names - set(masters["5_2_route"]):
        stop(f"{log_path}: {min(names - set(masters['5_2_route']))} is not in 5_2_route.odb")
    tags = collections.Counter(flavour(after) for _, _, after in swaps[kind])
    rows.append([kind] + counts([len(swaps[kind]), len(names)] + [tags[tag] for tag in FLAVOURS]
                                + [sum(1 for name in names if match(HOLD_KINDS, name))]))
explained = {name for kind in swaps for name, _, _ in swaps[kind]}
rows += [[label, "", f"{count:,}", "", "", "", ""] for label, count in
         (("other changes", len(changed - explained)), ("cells changed", len(changed)))]
print("Cells of the ECO stage that changed flavour, from ``5_3_eco.log`` and against ``5_2_route.odb``.\n")
print("\n".join(table(["swap for", "swaps", "cells", "to SLVT", "to LVT", "to RVT", "hold cells"], rows)) + "\n")

# Clock tree cells by role, cell and flavour. The tree is built of SLVT buffers
# and LVT delay cells (HB*), so a cell of a slower flavour than that (dummy
# loads aside) was slowed for skew.
tally = collections.Counter()
slowed = collections.defaultdict(set)
for stage in TREES:
    for name, master in masters[stage].items():
        role = "clock gates" if master.startswith("ICG") else match(CLOCK_ROLES, name)
        cell = master.rsplit("_ASAP7", 1)[0]
        if role:
            tally[role, cell, stage, flavour(master)] += 1
        placed = "L" if master.startswith("HB") else "SL"
        if role not in (None, "clock gates", "builder dummy loads") and flavour(master) != placed:
            tally["leaf drivers slowed", cell, stage, flavour(master)] += 1
            slowed[stage].add(name)
rows = []
for role in [label for label, _ in CLOCK_ROLES] + ["clock gates", "leaf drivers slowed"]:
    for cell in sorted({key[1] for key in tally if key[0] == role}, key=lambda cell: (cell[0], len(cell), cell)):
        rows.append([role, cell] + counts(tally[role, cell, stage, tag] for stage in TREES for tag in FLAVOURS))
print("Clock tree cells by role, cell and flavour in ``4_cts.odb`` and ``6_final.odb``. "
      "The slowed leaf drivers are counted in their own role too.\n")
print("\n".join(table(["role", "cell"] + [f"{stage} {tag}VT" for stage in TREES for tag in FLAVOURS], rows)))
print(f"\n{len(slowed['6_final'] - leaves):,} of the {len(slowed['6_final']):,} slowed buffers in ``6_final.odb`` "
      "drive no register or SRAM clock pin.\n")

# Cells added from synthesis to the final layout
with open(stat_path) as file:
    found = re.search(r"^\s+(\d+)\s+\S+\s+cells\n((?:\s+\d+\s+\S+\s+\S+\n)+)\n", file.read(), re.M)
synth_rows = [line.split() for line in found.group(2).splitlines()] if found else []
if not found or sum(int(count) for count, _, _ in synth_rows) != int(found.group(1)):
    stop(f"{stat_path}: no cell count, or cell rows that do not add to it")
synth_srams = sum(int(count) for count, _, cell in synth_rows if cell.startswith("fakeram"))
synth_buffers = sum(int(count) for count, _, cell in synth_rows if cell.startswith("BUF"))
synth_logic = int(found.group(1)) - synth_srams
with open(report_path) as file:
    figures = json.load(file).get("figures", {})
if not all(isinstance(figures.get(key), (int, float)) for key in ("placed_cells",) + POWER_KEYS):
    stop(f"{report_path}: no placed_cells or power figures")
kinds = ["synthesized cells kept"] + [label for label, _ in REPAIR_KINDS + HOLD_KINDS] + \
        [f"clock {label}" for label, _ in CLOCK_ROLES]
tallies = {stage: collections.Counter() for stage in COUNTED}
for stage in COUNTED:
    for name, master in masters[stage].items():
        kind = group(name, master)
        if kind not in PHYSICAL:
            role = match(CLOCK_ROLES, name)
            kind = match(REPAIR_KINDS + HOLD_KINDS, name) or (f"clock {role}" if role else "synthesized cells kept")
        tallies[stage][kind] += 1
placed = {stage: sum(tallies[stage][kind] for kind in kinds) for stage in COUNTED}
rows = [[kind] + counts(tallies[stage][kind] for stage in COUNTED) for kind in kinds]
rows.append(["placed cells"] + counts(placed[stage] for stage in COUNTED))
rows.append(["added by the flow"] + counts(placed[stage] - tallies[stage][kinds[0]] for stage in COUNTED))
rows.append(["synthesized cells removed"] + counts(synth_logic - tallies[stage][kinds[0]] for stage in COUNTED))
rows.append(["change from synthesis"] + counts(placed[stage] - synth_logic for stage in COUNTED))
rows += [[kind] + counts(tallies[stage][kind] for stage in COUNTED) for kind in PHYSICAL]
rows.append(["all instances"] + counts(len(masters[stage]) for stage in COUNTED))
print(f"Cells by kind and stage. Synthesis gave {int(found.group(1)):,} cells (``synth_stat.txt``), "
      f"{synth_srams} SRAMs and {synth_logic:,} standard cells, {synth_buffers:,} of them buffers.\n")
print("\n".join(table(["kind"] + list(COUNTED), rows)))
print(f"\nSign-off counts {figures['placed_cells']:,} placed cells: every cell in the rows with a signal pin, "
      "so tap, fill and decap cells and the SRAMs are left out, and tie cells are counted.\n")

# Power at SS on the workload run by group
power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
srams = collections.Counter()
with open(power_path) as file:
    if file.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop(f"{power_path}: unexpected header")
    for number, line in enumerate(file, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or not all(re.fullmatch(r"-?\d+(\.\d*)?(e[-+]?\d+)?", value) for value in fields[2:]):
            stop(f"{power_path} line {number}: cannot read '{line.strip()}'")
        entry = power[group(*fields[:2])]
        entry[:] = [entry[0] + 1] + [total + float(value) * 1e3 for total, value in zip(entry[1:], fields[2:])]
        if fields[1].startswith("fakeram"):
            srams[fields[1]] += 1
with open(need(LIMITS), "rb") as file:
    macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
if set(srams) - set(macro_mw):
    stop(f"{LIMITS}: no macro_mw for {', '.join(sorted(set(srams) - set(macro_mw)))}")
estimate = sum(macro_mw[cell] * count for cell, count in srams.items())
order = ("SRAMs", "registers", "clock gates", "clock tree cells", "hold cells", "repair and port buffers",
         "other logic", "tap cells", "fill cells", "decap cells")
sums = [sum(power[name][index] for name in order) for index in range(5)]
rows = [[name, f"{power[name][0]:,}"] + [f"{value:.3f}" for value in power[name][1:]] for name in order]
rows.append(["sum of the rows", f"{sums[0]:,}"] + [f"{value:.3f}" for value in sums[1:]])
rows.append(["SRAM estimate", f"{sum(srams.values())}", "", "", "", f"{estimate:.3f}"])
rows.append(["sign-off total", ""] + [f"{figures[key]:.3f}" for key in POWER_KEYS])
print("Power at SS on the workload run by group, in mW, from ``instances.tsv`` of sign-off's power check.\n")
print("\n".join(table(["group", "cells", "internal", "switching", "leakage", "total"], rows)))
estimates = " and ".join(f"{count} x {macro_mw[cell]} mW ({cell})" for cell, count in sorted(srams.items()))
print(f"\nThe SRAM estimate is the limits' ``macro_mw``, {estimates}, which sign-off adds to the total only.\n")

# Hold the counts to sign-off's own figures
misses = [f"{what}: {ours:,} here, {theirs:,} in sign-off" for what, ours, theirs in (
    ("placed cells", placed["6_final"], figures["placed_cells"]), ("instances", len(masters["6_final"]), sums[0]))
    if ours != theirs]
misses += [f"{key}: {ours:.3f} here, {figures[key]:.3f} in sign-off"
           for ours, key in zip(sums[1:4] + [sums[4] + estimate], POWER_KEYS) if abs(ours - figures[key]) > 0.005]
if misses:
    stop("; ".join(misses))
sys.__stdout__.write(sys.stdout.getvalue())
say("placed cells and power agree with sign-off")
os._exit(0)
