import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

TIME_SCALES = {"ps": 1e-3, "ns": 1.0}

# Commands of write_sdc that hold no port delay or clock period
OTHER_COMMANDS = {
    "current_design", "set", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_port_fanout_number",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_wire_load_mode",
    "set_wire_load_model", "group_path", "create_generated_clock",
}


class InputError(Exception):
    pass


def words(text, where):
    found = []
    word = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise InputError(f"{where}: unbalanced brackets")
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise InputError(f"{where}: unbalanced brackets")
    if word:
        found.append(word)
    return found


def objects(word, command, where):
    match = re.fullmatch(r"\[" + command + r" \{([^{}]*)\}\]", word)
    if not match:
        raise InputError(f"{where}: expected [{command} {{...}}], found {word}")
    names = match.group(1).split()
    if not names:
        raise InputError(f"{where}: {command} names nothing")
    return names


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: {word} is not a number") from None


def read_lines(path):
    text = path.read_text()
    joined = re.sub(r"\\\n", " ", text)
    for line_number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield f"{path}:{line_number}", line


# SDC AS WRITTEN BY WRITE_SDC
def read_sdc(path):
    scale = None
    clocks = {}
    delays = {}
    for where, line in read_lines(path):
        tokens = words(line, where)
        command = tokens[0]
        if command == "set_units":
            options = dict(zip(tokens[1::2], tokens[2::2]))
            if "-time" in options:
                if options["-time"] not in TIME_SCALES:
                    raise InputError(f"{where}: time unit {options['-time']} is not ps or ns")
                scale = TIME_SCALES[options["-time"]]
        elif command == "create_clock":
            name = period = None
            ports = []
            rest = iter(tokens[1:])
            for token in rest:
                if token == "-name":
                    name = next(rest, None)
                elif token == "-period":
                    period = number(next(rest, ""), where)
                elif token == "-waveform":
                    next(rest, None)
                elif token == "-add":
                    pass
                elif token.startswith("[get_ports"):
                    ports = objects(token, "get_ports", where)
                else:
                    raise InputError(f"{where}: cannot parse create_clock word {token}")
            if name is None or period is None:
                raise InputError(f"{where}: create_clock without -name or -period")
            clocks[name] = {"period": period, "ports": ports}
        elif command in ("set_input_delay", "set_output_delay"):
            read_delay(command, tokens, delays, where)
        elif command not in OTHER_COMMANDS:
            raise InputError(f"{where}: cannot parse the line: {line}")
    if scale is None:
        raise InputError(f"{path}: no set_units -time line, so the delays have no unit")
    for clock in clocks.values():
        clock["period"] *= scale
    for value in delays.values():
        for side in ("min", "max"):
            if value[side] is not None:
                value[side] *= scale
    return clocks, delays


def read_delay(command, tokens, delays, where):
    kind = "input" if command == "set_input_delay" else "output"
    value = None
    clock = ""
    reference = ""
    sides = []
    ports = None
    rest = iter(tokens[1:])
    for token in rest:
        if token == "-clock":
            clock = objects(next(rest, ""), "get_clocks", where)[0]
        elif token == "-reference_pin":
            reference = objects(next(rest, ""), "get_pins", where)[0]
        elif token in ("-min", "-max"):
            sides.append(token[1:])
        elif token in ("-rise", "-fall", "-add_delay"):
            pass
        elif token.startswith("[get_ports"):
            ports = objects(token, "get_ports", where)
        elif value is None and not token.startswith("-"):
            value = number(token, where)
        else:
            raise InputError(f"{where}: cannot parse {command} word {token}")
    if value is None or ports is None or not clock:
        raise InputError(f"{where}: {command} needs a value, -clock and ports")

    # A rise and a fall delay that differ would need two budgets, so they stop the run.
    for port in ports:
        entry = delays.setdefault((port, clock, reference), {"kind": kind, "min": None, "max": None})
        if entry["kind"] != kind:
            raise InputError(f"{where}: {port} has both input and output delays against {clock}")
        for side in sides or ("min", "max"):
            if entry[side] is not None and entry[side] != value:
                raise InputError(f"{where}: {port} has two different {side} {kind} delays against {clock}")
            entry[side] = value


# SIGN-OFF CONFIGURATION
def read_config(path, project):
    if not path.is_file():
        raise InputError(f"missing sign-off configuration {path}")
    with path.open("rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = [(path, table) for table in config.get("timing", {}).get("port", [])]
    modes = [mode["name"] for mode in config.get("mode", [])]
    for include in includes:
        included_tables, _ = read_config(project / include, project)
        tables += included_tables
    return tables, modes


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def names_of(table, where):
    names = table.get("name")
    if isinstance(names, str):
        names = [names]
    if not names:
        raise InputError(f"{where}: a [[timing.port]] table has no name")
    return names


# The budget is the first table that names the port in this mode and gives a
# window for its direction, the level's own tables before those it includes.
def budget(tables, port, kind, mode, clocks, clock):
    for where, table in tables:
        if "modes" in table and mode not in table["modes"]:
            continue
        names = names_of(table, where)
        if not any(glob(name).fullmatch(port) for name in names):
            continue
        keys = [key for key in (f"{kind}_ns", f"{kind}_pct") if key in table]
        if not keys:
            continue
        if len(keys) > 1:
            raise InputError(f"{where}: the table for {' '.join(names)} gives both {keys[0]} and {keys[1]}")
        low, high = table[keys[0]]
        if keys[0].endswith("_pct"):
            period = clocks[clock]["period"]
            low, high = low * period / 100, high * period / 100
        return low, high, " ".join(names)
    return None


def ns(value):
    return "" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser(description="Port budgets of one level from its mode constraints")
    parser.add_argument("--pins", type=Path, required=True, help="pin order CSV of the level")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the level")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="written SDC of one mode")
    parser.add_argument("--project", type=Path, default=Path.cwd(), help="folder the configuration's includes are relative to")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    sdcs = {}
    for item in arguments.sdc:
        mode, _, file = item.partition("=")
        if not file:
            raise InputError(f"--sdc {item} is not MODE=FILE")
        sdcs[mode] = Path(file)
    for path in [arguments.pins, *sdcs.values()]:
        if not path.is_file():
            raise InputError(f"missing input file {path}")

    tables, modes = read_config(arguments.config, arguments.project)
    if sorted(modes) != sorted(sdcs):
        raise InputError(f"{arguments.config} has modes {' '.join(modes)}, SDCs were given for {' '.join(sdcs)}")

    with arguments.pins.open(newline="") as file:
        ports = {row["port"]: row["direction"] for row in csv.DictReader(file)}
    if not ports:
        raise InputError(f"{arguments.pins} lists no port")

    # PATTERNS THAT MATCH NO PORT
    for where, table in tables:
        for name in names_of(table, where):
            if not any(glob(name).fullmatch(port) for port in ports):
                raise InputError(f"{where}: [[timing.port]] name {name} matches no port of the level")

    # ONE ROW FOR EACH PORT, MODE AND CLOCK
    rows = []
    for mode in modes:
        clocks, delays = read_sdc(sdcs[mode])
        sources = {port for clock in clocks.values() for port in clock["ports"]}
        strangers = sorted({port for port, _, _ in delays} - ports.keys())
        if strangers:
            raise InputError(f"{sdcs[mode]}: delays on {' '.join(strangers)}, which are no ports of the level")
        for port, direction in ports.items():
            found = sorted(key for key in delays if key[0] == port)
            if not found and port not in sources:
                raise InputError(f"{sdcs[mode]}: port {port} has no delay and is no clock source")
            for key in found:
                _, clock, reference = key
                entry = delays[key]
                if direction != "inout" and entry["kind"] != direction:
                    raise InputError(f"{sdcs[mode]}: {direction} port {port} has an {entry['kind']} delay")
                if clock not in clocks:
                    raise InputError(f"{sdcs[mode]}: delay on {port} against clock {clock}, which is not created")
                window = budget(tables, port, entry["kind"], mode, clocks, clock)
                low, high, names = window or (None, None, "")
                rows.append([port, direction, mode, clock, reference,
                             *(ns(value) for value in (entry["min"], entry["max"], low, high)), names])

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["port", "direction", "mode", "clock", "reference_pin", "delay_min_ns", "delay_max_ns",
                         "budget_min_ns", "budget_max_ns", "budget_names"])
        writer.writerows(rows)
    print(f"Port budgets: {len(rows)} rows for {len(ports)} ports in modes {' '.join(modes)}, {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"handoff_budgets: FAIL: {error}")
