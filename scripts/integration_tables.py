# Integration note figures

"""Run as: python3 scripts/integration_tables.py FLOW_DIR SIGNOFF_DIR DOCUMENT --run RUN"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import traceback

from check_views import PORT_LOAD, Model, ParseError, table_value
from rst_table import table

TOP = "kirksville_reg"
CORNERS = ("SS", "TT", "FF")
SRAM_PREFIX = "fakeram"

# Rows of the port timing table, in the order of the notes
INPUT_GROUPS = ("s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "m_axis_tready",
                "apb_pwdata", "apb_paddr", "apb_psel", "apb_pwrite")
OUTPUT_GROUPS = ("s_axis_tready", "m_axis_tdata", "m_axis_tlast", "m_axis_tvalid",
                 "apb_prdata", "apb_pready", "apb_pslverr", "irq")

# Inputs that the models time for setup only, because the constraints bound
# them with a maximum delay and no hold check
SETUP_ONLY = ("core_rst_n", "apb_presetn", "scan_in")

# Clock pins of the scan shift bench's two sample domains
SHIFT_DOMAINS = {"core": "core_clk", "apb": "apb_pclk"}


def say(message):
    print(f"integration_tables: {message}", flush=True)


def stop(message):
    say(f"ERROR {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"missing or empty {path}")
    return path


def wrap(text, width=78):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}" if lines[-1] else word
    return lines


def names(items):
    quoted = [f"``{item}``" for item in items]
    return quoted[0] if len(quoted) == 1 else f"{', '.join(quoted[:-1])} and {quoted[-1]}"


def up(value):
    """Round a bound up to 0.01, so that 'within' stays true."""
    return math.ceil(round(value * 100, 6)) / 100


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def arcs(model, pin, timing_type):
    return [timing for timing in model.pins[pin].find("timing") if timing.attributes.get("timing_type") == timing_type]


def scalar(model, timing, kind):
    tables = timing.find(kind)
    if len(tables) != 1:
        raise ParseError(f"{model.path}: {len(tables)} {kind} tables where one is expected")
    return table_value(tables[0], model.templates, 0.0, model.path) * model.time_scale


# Sources

def read_models(flow):
    models = {}
    for corner in CORNERS:
        path = need(os.path.join(flow, "handoff", f"{TOP}_{corner}.lib"))
        say(f"reading {path}")
        models[corner] = Model(path, TOP)
        if models[corner].name != f"{TOP}_{corner}":
            stop(f"{path} holds the library {models[corner].name}")
    return models


def read_clocks(flow):
    """Clock names and their pins, from the hand-off constraints of the functional mode."""
    path = need(os.path.join(flow, "handoff", f"{TOP}_func.sdc"))
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    clocks = re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+[\d.]+\s+\[get_ports\s+\{?([^\]}\s]+)\}?\]", text)
    if not clocks:
        stop(f"no clock found in {path}")
    return clocks


def read_signoff(flow, signoff):
    """Sign-off's figures, after checking that sign-off read this run's final database."""
    path = need(os.path.join(signoff, "report.json"))
    say(f"reading {path}")
    with open(path) as file:
        report = json.load(file)
    if report.get("top") != TOP or not isinstance(report.get("figures"), dict):
        stop(f"{path} is not a report of {TOP} with figures")
    database = need(os.path.join(flow, "6_final.odb"))
    recorded = [value for key, value in report.get("inputs", {}).items() if key.endswith("/6_final.odb")]
    if len(recorded) != 1:
        stop(f"{path} records {len(recorded)} final databases among its inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    if digest.hexdigest() != recorded[0]:
        stop(f"sign-off read another database than {database}")
    return report["figures"]


# Clock insertion

def clock_block(run, models, clocks, figures):
    rows = []
    for clock, pin in clocks:
        for corner in CORNERS:
            model = models[corner]
            if pin not in model.pins:
                stop(f"{model.path} has no pin {pin}")
            earliest = arcs(model, pin, "min_clock_tree_path")
            latest = arcs(model, pin, "max_clock_tree_path")
            if len(earliest) != 1 or len(latest) != 1:
                stop(f"{model.path} has {len(earliest)} earliest and {len(latest)} latest clock tree arcs at {pin}")
            earliest = scalar(model, earliest[0], "cell_rise")
            latest = scalar(model, latest[0], "cell_rise")
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            mean = figures.get(key)
            if not isinstance(mean, (int, float)) or mean <= 0:
                stop(f"sign-off's report gives no {key}")
            rows.append((f"``{clock}``", corner, f"{earliest:.1f} to {latest:.1f}", f"{mean * 1000:.1f}"))
            say(f"{clock} at {corner}: model {earliest:.1f} to {latest:.1f} ps, mean at the registers {mean * 1000:.1f} ps")

    # Two header lines, so the table is written here rather than by table()
    header = (("clock", ""), ("corner", ""), ("insertion in the model (ps)", "earliest to latest"),
              ("mean at the registers", "(sign-off, ps)"))
    widths = [max(len(header[index][0]), len(header[index][1]), *(len(row[index]) for row in rows))
              for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for line in range(2):
        lines.append(" ".join(cell[line].ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines.append("")
    lines += wrap(f"All figures are from run {run} for a rising edge at the pin. The model's figures carry no "
                  "derate and include the SRAM clock pins, whose load comes from the SRAMs' typical-only view, so "
                  "they are estimates. The sign-off figures include the modelled port driver on the clock pin. "
                  "Balance your tree so that the macro's registers, at the clock pin's arrival plus the mean "
                  "insertion delay, line up with the router's and the tracker's registers.")
    return lines


# Port timing

def port_figures(model, group, timing_type, value):
    """Worst figure over the bits of a port group and both data edges."""
    pins = [pin for pin in model.pins if group_of(pin) == group]
    if not pins:
        stop(f"{model.path} has no port {group}")
    worst = None
    timed = 0
    for pin in pins:
        found = arcs(model, pin, timing_type)
        if len(found) > 1:
            stop(f"{model.path} has {len(found)} {timing_type} arcs at {pin}")
        if not found:
            continue
        timed += 1
        for edge in ("rise", "fall"):
            figure = value(pin, found[0], edge)
            if worst is None or figure > worst[0]:
                worst = (figure, pin, edge)
    if worst is None:
        stop(f"{model.path} has no {timing_type} arc at any bit of {group}")
    if timed < len(pins):
        say(f"{group}: {len(pins) - timed} of {len(pins)} bits have no {timing_type} arc at {model.name}")
    return worst


def port_block(run, models):
    slow, fast = models["SS"], models["FF"]

    # Every port with a hold or clock-to-output arc must have its row
    for model in (slow, fast):
        for pin in model.pins:
            group = group_of(pin)
            if group in INPUT_GROUPS or group in OUTPUT_GROUPS:
                continue
            kinds = {timing.attributes.get("timing_type") for timing in model.pins[pin].find("timing")}
            kinds -= {"min_clock_tree_path", "max_clock_tree_path"}
            if kinds - {"setup_rising"} or (kinds and group not in SETUP_ONLY):
                stop(f"{model.path} times {pin} ({', '.join(sorted(kinds))}), which has no row in the table")

    def setup(pin, timing, edge):
        return scalar(slow, timing, f"{edge}_constraint")

    def hold(pin, timing, edge):
        return scalar(fast, timing, f"{edge}_constraint")

    def output(pin, timing, edge):
        return slow.output(pin, timing.attributes.get("related_pin"), edge, PORT_LOAD)

    rows = []
    negative = []
    for group in INPUT_GROUPS:
        worst_setup = port_figures(slow, group, "setup_rising", setup)
        worst_hold = port_figures(fast, group, "hold_rising", hold)
        rows.append((f"``{group}``", f"{worst_setup[0]:.1f} ps", f"{worst_hold[0]:.1f} ps", ""))
        if worst_setup[0] < 0:
            negative.append(group)
        say(f"{group}: setup {worst_setup[0]:.1f} ps at {worst_setup[1]} {worst_setup[2]}, "
            f"hold {worst_hold[0]:.1f} ps at {worst_hold[1]} {worst_hold[2]}")
    for group in OUTPUT_GROUPS:
        worst = port_figures(slow, group, "rising_edge", output)
        rows.append((f"``{group}``", "", "", f"{worst[0]:.1f} ps"))
        say(f"{group}: clock to output {worst[0]:.1f} ps at {worst[1]} {worst[2]}")

    lines = wrap(f"The timing models give the figures below for the worst bit of each port in run {run}. They are "
                 "referred to the clock pin and carry no OCV derate and no clock uncertainty, so your own derate "
                 "and uncertainty apply on top. A hold figure is how long the data must stay stable after the "
                 "clock edge at the pin. Every SRAM input is driven from a register and every SRAM output is "
                 "registered (Specification, Stage timing budget), so none of these figures rests on the SRAMs' "
                 "views.")
    lines.append("")
    lines += table(("ports", "setup at SS", "hold at FF", f"clock to output at {PORT_LOAD:g} fF, SS"), rows)
    lines.append("")
    text = ""
    if negative:
        text += (f"The setup figures of {names(negative)} are negative because the data reaches its register "
                 "sooner than the clock, whose insertion delay is larger. ")

    # The models hold only the latest path of each output, and no file of the run times the earliest
    say("no file of the run gives the spread between the earliest and the latest clock-to-output path, "
        "so the notes say that it was not measured")
    text += ("The model's clock-to-output arcs are made from the latest path only, so a hold check at your level "
             "that reads them is optimistic by the spread between the earliest and the latest path. That spread "
             f"was not measured in run {run}.")
    lines += wrap(text)
    return lines


# Scan chains

def read_chains(flow):
    path = need(os.path.join(flow, "3_2_scan.log"))
    say(f"reading {path}")
    chains = {}
    summary = None
    with open(path) as file:
        for line in file:
            if not line.startswith("scan_stitch:"):
                continue
            match = re.fullmatch(r"scan_stitch: chain (\d+): (\d+) flops from (\S+) to (\S+)", line.strip())
            if match:
                index = int(match.group(1))
                if index in chains:
                    stop(f"{path} lists chain {index} twice")
                chains[index] = (int(match.group(2)), match.group(3), match.group(4))
                continue
            match = re.fullmatch(r"scan_stitch: (\d+) scan flops on (\d+) chains, .*", line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
                continue
            stop(f"unparsed line in {path}: {line.strip()}")
    if summary is None or not chains:
        stop(f"{path} has no chain list and summary")
    if sorted(chains) != list(range(summary[1])) or sum(flops for flops, _, _ in chains.values()) != summary[0]:
        stop(f"the chains in {path} do not add up to its summary of {summary[0]} flops on {summary[1]} chains")
    return [chains[index] for index in sorted(chains)]


def read_shift(flow, count):
    """Bit streams of every chain from the scan shift simulation, with each chain's clock."""
    work = os.path.join(flow, "scan_shift")
    log = need(os.path.join(work, "simulate.log"))
    with open(log) as file:
        text = file.read()
    match = re.search(r"^scan_shift_tb: shifting (\d+) cycles", text, flags=re.M)
    if match is None or not re.search(r"^scan_shift_tb: done$", text, flags=re.M):
        stop(f"{log} does not show a finished simulation")
    cycles = int(match.group(1))

    path = need(os.path.join(work, "samples.txt"))
    say(f"reading {path}")
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    domains = [set() for _ in range(count)]
    lines = {domain: 0 for domain in SHIFT_DOMAINS}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if (len(fields) != 4 or fields[0] not in SHIFT_DOMAINS or not re.fullmatch(r"[0-9a-f]+", fields[1])
                    or not re.fullmatch(rf"[01]{{{count}}}", fields[2]) or not re.fullmatch(rf"[01]{{{count}}}", fields[3])):
                stop(f"unparsed sample line in {path}: {line.strip()}")
            domain, mask, scan_in, scan_out = fields
            lines[domain] += 1
            for index in range(count):
                if (int(mask, 16) >> index) & 1:
                    domains[index].add(domain)
                    inputs[index].append(scan_in[count - 1 - index])
                    outputs[index].append(scan_out[count - 1 - index])
    if lines["core"] != cycles or not lines["apb"]:
        stop(f"{path} has {lines['core']} core and {lines['apb']} APB clock samples, the log {cycles} cycles")
    return lines, inputs, outputs, domains


def scan_block(run, flow):
    chains = read_chains(flow)
    cycles, inputs, outputs, domains = read_shift(flow, len(chains))
    shifted = f"{cycles['core']:,} cycles of ``{SHIFT_DOMAINS['core']}`` and {cycles['apb']:,} of ``{SHIFT_DOMAINS['apb']}``"

    # Find each chain's polarity: every bit out must be the bit in, a chain's length earlier, as is or inverted
    rows = []
    for index, (flops, first, last) in enumerate(chains):
        if len(domains[index]) != 1:
            stop(f"chain {index} is sampled on {len(domains[index])} clocks in the scan shift simulation")
        clock = SHIFT_DOMAINS[domains[index].pop()]
        compared = len(outputs[index]) - flops
        if compared < flops:
            stop(f"chain {index}: only {max(compared, 0)} bits left the chain of {flops} flops")
        same = sum(outputs[index][cycle] == inputs[index][cycle - flops] for cycle in range(flops, len(outputs[index])))
        if same not in (0, compared):
            stop(f"chain {index}: {same} of {compared} bits came out as they went in, {flops} cycles earlier, "
                 "so the chain has no single polarity")
        inverted = same == 0
        if inverted != (flops % 2 == 1):
            stop(f"chain {index} of {flops} flops is {'' if inverted else 'not '}inverted, against its length")
        rows.append((str(index), f"``{clock}``", f"``{first}``", f"``{last}``", f"{flops:,}", "yes" if inverted else "no"))
        say(f"chain {index}: {flops} flops on {clock}, {'inverted' if inverted else 'not inverted'}, {compared} bits compared")

    lines = table(("chain", "clock", "input", "output", "flops", "inverted"), rows)
    lines.append("")
    lines += wrap("The scan flops have only an inverted output, so a bit is inverted at every flop it passes, and "
                  f"a chain of odd length delivers its input inverted. The project's scan shift simulation of run "
                  f"{run}'s final netlist shifted {shifted}, and every bit that left a chain "
                  "was the bit that had entered it as many cycles earlier as the chain has flops, inverted where "
                  "the table says so.")
    return lines


# View check

def read_own_timing(path, corner):
    rows = []
    timed_at = None
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner":
                timed_at = fields[1:]
            elif fields[0] == "setup" and len(fields) == 6:
                rows.append(("setup", fields[1], fields[2], fields[3], fields[4], fields[5], None))
            elif fields[0] == "output" and len(fields) == 7:
                rows.append(("output", fields[1], fields[2], fields[3], fields[4], fields[5], fields[6]))
            elif fields[0] == "end" and len(fields) == 1:
                complete = True
            elif fields[0] in ("setup", "output"):
                stop(f"unparsed line {number} of {path}")
    if timed_at != [corner]:
        stop(f"{path} is timed at {timed_at}, not at {corner}")
    if not complete or not rows:
        stop(f"{path} is incomplete")
    return rows


def views_block(run, flow, models):
    worst = {"setup": None, "output": None}
    srams = 0
    for corner in CORNERS:
        path = need(os.path.join(flow, "check_views", f"sta_{corner}.tsv"))
        say(f"reading {path}")
        model = models[corner]
        for kind, port, edge, clock, own, master, load in read_own_timing(path, corner):
            if own == "none":
                stop(f"{path}: the block's own timing has no path at {port} {edge}")
            if port not in model.pins:
                stop(f"{model.path} has no pin {port}")
            try:
                own = float(own)
                value = model.setup(port, clock, edge) if kind == "setup" else model.output(port, clock, edge, float(load))
            except ValueError:
                stop(f"{path}: unparsed figure at {port} {edge}")
            difference = abs(value - own)
            if worst[kind] is None or difference > worst[kind][0]:
                worst[kind] = (difference, port, corner, value, own)
            srams += master.startswith(SRAM_PREFIX)
    for kind in worst:
        if worst[kind] is None:
            stop(f"the view check timed no {kind} arc")
        difference, port, corner, value, own = worst[kind]
        say(f"{kind}: largest difference {difference:.3f} ps at {port} at {corner} (model {value:.2f}, own {own:.2f} ps)")

    setup_bound = max(up(worst["setup"][0]), 0.01)
    _, port, corner, value, own = worst["output"]
    text = (f"In run {run} the models' setup figures were within {setup_bound:.2f} ps of the block's own timing at "
            f"every corner, and their clock-to-output figures within {up(worst['output'][0]):.2f} ps "
            f"(``{port}`` at {corner}, {value:.2f} against {own:.2f} ps). ")
    text += ("None of the arcs that the check times starts or ends at an SRAM." if srams == 0 else
             f"{srams} of the arcs that the check times start or end at an SRAM, so their figures are estimates.")
    say("the view check's verdict is printed, not kept in the run's files, so the notes give its figures only")
    return wrap(text)


# Document

BLOCKS = (
    ("clock insertion table", "is"),
    ("port timing table", "is"),
    ("scan chain table", "is"),
    ("view check figures", "are"),
)


def begin_marker(title, verb):
    return f".. The {title} below {verb} generated by scripts/integration_tables.py"


def end_marker(title):
    return f".. End of the generated {title}."


def main():
    parser = argparse.ArgumentParser(description="Write the clock, port timing, scan and view check figures of the integration notes")
    parser.add_argument("flow", help="the run's flow folder (build/flow)")
    parser.add_argument("signoff", help="the run's sign-off folder (build/signoff/kirksville_reg_eco)")
    parser.add_argument("document")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    with open(args.document) as file:
        text = file.read().split("\n")

    # Read every source before the document is touched
    models = read_models(args.flow)
    clocks = read_clocks(args.flow)
    figures = read_signoff(args.flow, args.signoff)
    blocks = {
        "clock insertion table": lambda: clock_block(args.run, models, clocks, figures),
        "port timing table": lambda: port_block(args.run, models),
        "scan chain table": lambda: scan_block(args.run, args.flow),
        "view check figures": lambda: views_block(args.run, args.flow, models),
    }
    written = {}
    for title, verb in BLOCKS:
        say(f"writing the {title}")
        written[title] = [begin_marker(title, verb), f".. from the files of run {args.run}. Edit the generator, not the text.",
                          ""] + blocks[title]() + ["", end_marker(title)]

    for title, verb in BLOCKS:
        begin = [number for number, line in enumerate(text) if line == begin_marker(title, verb)]
        end = [number for number, line in enumerate(text) if line == end_marker(title)]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            stop(f"{args.document} has no single pair of markers for the {title}")
        text[begin[0]:end[0] + 1] = written[title]
    with open(args.document, "w") as file:
        file.write("\n".join(text))
    say(f"wrote {len(BLOCKS)} blocks into {args.document}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except (ParseError, OSError, KeyError, ValueError) as error:
        stop(str(error))
    except Exception:
        traceback.print_exc()
        stop("figures not written")
