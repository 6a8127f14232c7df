# ============================================================================
# model_table.py: port timing ranges of the block's timing models
# ============================================================================

# Run as
#   python3 scripts/model_table.py OUTPUT RUN CORNER=LIBERTY ...
# for example slow=build/handoff/dcr_top_slow.lib. Each model gives one
# table, in the order given.

import re
import sys
import textwrap

CELL = "dcr_top"

# Conditions by corner, as the models carry them from the kit's cell
# libraries
CONDITIONS = {
    "slow": (1.08, 125.0),
    "fast": (1.32, -40.0),
    "typ":  (1.20, 25.0),
}

CLOCKS = ["clk_raster", "clk_acq", "clk_reg"]

# Port groups of the integration notes, with the arcs each must carry and
# the clocks those arcs may name. Every pin with an arc must fall in one
# group.
GROUPS = [
    ("``recQ_valid``",
     r"rec[0-3]_valid", {"setup", "hold"}, ["clk_acq"]),
    ("``recQ_data``",
     r"rec[0-3]_data\[\d+\]", {"setup", "hold"}, ["clk_acq"]),
    ("``rec_armed``",
     r"rec_armed", {"output"}, ["clk_acq"]),
    ("``col_ready``",
     r"col_ready", {"setup", "hold"}, ["clk_raster"]),
    ("``col_valid``, ``col_data``",
     r"col_valid|col_data\[\d+\]", {"output"}, ["clk_raster"]),
    ("``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``",
     r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]", {"setup", "hold"}, ["clk_reg"]),
    ("``reg_ack``, ``reg_rdata``",
     r"reg_ack|reg_rdata\[\d+\]", {"output"}, ["clk_reg"]),
    ("``scan_in``",
     r"scan_in\[\d+\]", {"setup", "hold"}, CLOCKS),
    ("``scan_out``",
     r"scan_out\[\d+\]", {"output"}, CLOCKS),
    ("``rst_raster_n``",
     r"rst_raster_n", {"setup"}, ["clk_raster"]),
    ("``rst_acq_n``",
     r"rst_acq_n", {"setup"}, ["clk_acq"]),
    ("``rst_reg_n``",
     r"rst_reg_n", {"setup"}, ["clk_reg"]),
]

KINDS = {
    "setup_rising": "setup",
    "hold_rising":  "hold",
    "rising_edge":  "output",
}

# Clock pins carry their insertion delay, which the tables leave out
CLOCK_KINDS = {"min_clock_tree_path", "max_clock_tree_path"}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        value = match.group(0)
        if value.strip() and not value.startswith(("/*", "//", "\\")):
            yield value, line
        elif "\n" in value:
            yield "\n", line
        line += value.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


# Groups, simple attributes (name : value ;) and complex attributes
# (name (values) ;). OpenSTA ends the cell's area attribute at the line's
# end without a semicolon, so a line break also ends a simple attribute.
def parse(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    position = 0

    def peek(skip_lines=True):
        index = position
        while skip_lines and index < len(stream) and stream[index][0] == "\n":
            index += 1
        return (stream[index] if index < len(stream) else (None, stream[-1][1] if stream else 0)), index

    def take(expected=None):
        nonlocal position
        (value, line), index = peek()
        if value is None:
            raise LibertyError(f"{path}: ends inside a group")
        if expected is not None and value != expected:
            raise LibertyError(f"{path}:{line}: {expected!r} expected, found {value!r}")
        position = index + 1
        return value, line

    def body(group):
        nonlocal position
        while True:
            (value, line), _ = peek()
            if value is None:
                raise LibertyError(f"{path}: group {group.kind} from line {group.line} is never closed")
            if value == "}":
                take("}")
                return
            name, line = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise LibertyError(f"{path}:{line}: attribute or group name expected, found {name!r}")
            (value, _), _ = peek()
            if value == ":":
                take(":")
                parts = []
                while True:
                    (value, _), index = peek(skip_lines=False)
                    if value in (";", "\n", "}", None):
                        break
                    position = index + 1
                    parts.append(value)
                if not parts:
                    raise LibertyError(f"{path}:{line}: attribute {name} has no value")
                (value, _), index = peek(skip_lines=False)
                if value == ";":
                    position = index + 1
                group.attributes[name] = unquote(" ".join(parts))
            elif value == "(":
                take("(")
                arguments = []
                while True:
                    value, _ = take()
                    if value == ")":
                        break
                    if value != ",":
                        arguments.append(unquote(value))
                (value, _), _ = peek()
                if value == "{":
                    take("{")
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes[name] = arguments
            else:
                raise LibertyError(f"{path}:{line}: ':' or '(' expected after {name!r}, found {value!r}")

    kind, line = take()
    if kind != "library":
        raise LibertyError(f"{path}:{line}: library group expected, found {kind!r}")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    body(library)
    (value, line), _ = peek()
    if value is not None:
        raise LibertyError(f"{path}:{line}: text after the library group")
    return library


def numbers(arguments, path, line):
    values = []
    for argument in arguments:
        for field in argument.split(","):
            field = field.strip()
            if not field:
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise LibertyError(f"{path}:{line}: {field!r} is not a number")
    if not values:
        raise LibertyError(f"{path}:{line}: empty table")
    return values


# A table's value at a load, linear between its points and flat beyond
def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    if load <= index[0]:
        return values[0]
    for step in range(1, len(index)):
        if load <= index[step]:
            fraction = (load - index[step - 1]) / (index[step] - index[step - 1])
            return values[step - 1] + fraction * (values[step] - values[step - 1])
    return values[-1]


# ----------------------------------------------------------------------------
# Arcs of one model
# ----------------------------------------------------------------------------

# Every arc of the cell as (pin, clock, kind, value in ns)
def arcs(path, corner):
    library = parse(path)
    name = library.arguments[0]
    if name != f"{CELL}_{corner}":
        raise LibertyError(f"{path}: library {name}, {CELL}_{corner} expected")

    units = {"1ns": 1.0, "1ps": 1e-3}
    time_unit = library.attributes.get("time_unit")
    if time_unit not in units:
        raise LibertyError(f"{path}: time unit {time_unit!r} not known")
    scale = units[time_unit]

    voltage, temperature = CONDITIONS[corner]
    try:
        found = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        raise LibertyError(f"{path}: no nominal voltage and temperature")
    if abs(found[0] - voltage) > 0.005 or abs(found[1] - temperature) > 0.5:
        raise LibertyError(f"{path}: conditions {found[0]} V {found[1]} C, {corner} is {voltage} V {temperature} C")

    cells = [cell for cell in library.children("cell") if cell.arguments == [CELL]]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named {CELL}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    found = []
    for pin in pins:
        pin_name = pin.arguments[0]
        try:
            load = float(pin.attributes.get("capacitance", "0"))
        except ValueError:
            raise LibertyError(f"{path}:{pin.line}: capacitance of {pin_name} is not a number")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if pin_name in CLOCKS and kind in CLOCK_KINDS:
                continue
            if kind not in KINDS:
                raise LibertyError(f"{path}:{timing.line}: {pin_name} has a {kind} arc, which no table holds")
            clock = timing.attributes.get("related_pin")
            if clock not in CLOCKS:
                raise LibertyError(f"{path}:{timing.line}: {pin_name} {kind} related to {clock}, not a clock")
            names = ["cell_rise", "cell_fall"] if KINDS[kind] == "output" else ["rise_constraint", "fall_constraint"]
            tables = [table for table in timing.groups if table.kind in names]
            if not tables:
                raise LibertyError(f"{path}:{timing.line}: {pin_name} {kind} arc without {' or '.join(names)}")
            for table in tables:
                values = numbers(table.attributes.get("values", []), path, table.line)
                if KINDS[kind] == "output":
                    index = numbers(table.attributes["index_1"], path, table.line) if "index_1" in table.attributes else [0.0]
                    if len(values) > 1 and len(index) != len(values):
                        raise LibertyError(f"{path}:{table.line}: {len(values)} values on an index of {len(index)}")
                    values = [at_load(index, values, load)]
                for value in values:
                    found.append((pin_name, clock, KINDS[kind], value * scale))
    if not found:
        raise LibertyError(f"{path}: no arcs in cell {CELL}")
    return found


# Ranges by group and clock, and every fault of the model against the
# groups. A pin may carry no arc at all (reg_wdata[31] is read by no
# register), but a pin with arcs must carry every kind of its group.
def ranges(path, corner):
    table = {}
    pin_kinds = {}
    for pin, clock, kind, value in arcs(path, corner):
        matches = [number for number, group in enumerate(GROUPS) if re.fullmatch(group[1], pin)]
        if len(matches) != 1:
            raise LibertyError(f"{path}: {pin} carries arcs and is in {len(matches)} port groups")
        number = matches[0]
        label, _, kinds, clocks = GROUPS[number]
        if clock not in clocks:
            raise LibertyError(f"{path}: {pin} has a {kind} arc on {clock}, its group is timed on {', '.join(clocks)}")
        if kind not in kinds:
            raise LibertyError(f"{path}: {pin} has a {kind} arc, its group has {', '.join(sorted(kinds))} only")
        table.setdefault((number, clock), {}).setdefault(kind, []).append(value)
        pin_kinds.setdefault((number, pin), set()).add(kind)
    for (number, pin), kinds in sorted(pin_kinds.items()):
        if kinds != GROUPS[number][2]:
            raise LibertyError(f"{path}: {pin} has {', '.join(sorted(kinds))} arcs, "
                               f"{', '.join(sorted(GROUPS[number][2]))} expected")
    for number, (label, _, kinds, _) in enumerate(GROUPS):
        rows = [row for key, row in table.items() if key[0] == number]
        if not rows:
            raise LibertyError(f"{path}: no arcs for port group {label}")
        for row in rows:
            if set(row) != kinds:
                raise LibertyError(f"{path}: port group {label} has {', '.join(sorted(row))} arcs, "
                                   f"{', '.join(sorted(kinds))} expected")
    return table


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def span(values):
    if values is None:
        return ""
    low, high = min(values), max(values)
    if f"{low:.3f}" == f"{high:.3f}":
        return f"{low:.3f}"
    return f"{low:.3f} to {high:.3f}"


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


NAMES = {"slow": "slow", "fast": "fast", "typ": "typical"}


def main(arguments):
    if len(arguments) < 3:
        sys.exit("usage: model_table.py OUTPUT RUN CORNER=LIBERTY ...")
    output, run, models = arguments[0], arguments[1], arguments[2:]
    sources = []
    for model in models:
        corner, _, path = model.partition("=")
        if corner not in CONDITIONS or not path:
            sys.exit(f"model_table.py: {model!r} is not CORNER=LIBERTY with a corner of {', '.join(CONDITIONS)}")
        sources.append((corner, path))

    lines = [f".. Generated by scripts/model_table.py from {', '.join(path for _, path in sources)} "
             f"(run {run}); do not edit.", ""]
    try:
        for corner, path in sources:
            table = ranges(path, corner)
            voltage, temperature = CONDITIONS[corner]
            lines += textwrap.wrap(f"The {NAMES[corner]} model of run {run} ({voltage:.2f} V, {temperature:g} C) "
                                   f"gives the ranges below, in ns, over every bit and both edges of each "
                                   f"port group. Clock-to-output delays are read at each output's own wire "
                                   f"load.", 76)
            lines.append("")
            rows = []
            for (number, clock), row in sorted(table.items(), key=lambda item: (item[0][0], CLOCKS.index(item[0][1]))):
                rows.append([GROUPS[number][0], clock, span(row.get("setup")), span(row.get("hold")),
                             span(row.get("output"))])
            lines += rst_table(["ports", "clock", "setup", "hold", "clock to output"], rows)
            lines.append("")
            print(f"model_table.py: {path}: {len(rows)} rows at {corner}")
    except LibertyError as error:
        sys.exit(f"model_table.py: {error}")

    with open(output, "w") as target:
        target.write("\n".join(lines[:-1]) + "\n")
    print(f"model_table.py: {output}")


main(sys.argv[1:])
