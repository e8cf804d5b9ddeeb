#!/usr/bin/env python3
"""Holds the cluster's slow and fast timing views to its interface budget.

Usage: check_budget.py BUDGET_CSV SLOW_LIB FAST_LIB
"""

import csv
import re
import sys

# each kind: the timing types it reads, their tables, the ports' direction, and max where
# the largest figure is held under the limit or min where the smallest is held over it
KINDS = {
    "setup": (("setup_rising", "recovery_rising"), ("rise_constraint", "fall_constraint"), "input", "max"),
    "hold": (("hold_rising", "removal_rising"), ("rise_constraint", "fall_constraint"), "input", "max"),
    "clock_to_output_max": (("rising_edge",), ("cell_rise", "cell_fall"), "output", "max"),
    "clock_to_output_min": (("rising_edge",), ("cell_rise", "cell_fall"), "output", "min"),
}
COLUMNS = ["group", "ports", "kind", "corner", "limit_ps", "clock_slew_ps", "data_slew_ps", "load_ff", "reason"]


class ViewError(Exception):
    pass


# a '*' stands for any text, and brackets are bus indices
def matches(port, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), port) is not None


# liberty reading
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    stack = [{"kind": "file", "args": [], "attrs": {}, "groups": []}]
    words = tokens(text)
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) < 2:
                raise ViewError("unbalanced braces")
            stack.pop()
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == ":":
            if ";" not in words[position + 2:position + 8]:
                raise ViewError(f"attribute {word} without its ';'")
            end = words.index(";", position)
            stack[-1]["attrs"][word] = " ".join(w.strip('"') for w in words[position + 2:end])
            position = end + 1
            continue
        if position + 1 < len(words) and words[position + 1] == "(":
            if ")" not in words[position:]:
                raise ViewError(f"{word}( without its ')'")
            close = words.index(")", position)
            args = [w.strip('"') for w in words[position + 2:close] if w != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = {"kind": word, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attrs"][word] = args
                position = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
            continue
        if word == ";":
            position += 1
            continue
        raise ViewError(f"unexpected '{word}' near word {position}")
    if len(stack) != 1:
        raise ViewError("file ends inside a group")
    return stack[0]


def numbers(values, what):
    try:
        return [float(v) for v in ",".join(values).replace(" ", "").split(",") if v != ""]
    except ValueError:
        raise ViewError(f"{what}: values that are not numbers")


def table(group, templates, point, what):
    name = group["args"][0] if group["args"] else ""
    if name == "scalar":
        values = numbers(group["attrs"].get("values", []), what)
        if len(values) != 1:
            raise ViewError(f"{what}: scalar table with {len(values)} values")
        return values[0]
    if name not in templates:
        raise ViewError(f"{what}: no template {name}")
    template = templates[name]
    axes = []
    for number in ("1", "2"):
        variable = template["attrs"].get("variable_" + number)
        if variable is None:
            continue
        index = group["attrs"].get("index_" + number, template["attrs"].get("index_" + number))
        if index is None:
            raise ViewError(f"{what}: no index for {variable}")
        if point.get(variable) is None:
            raise ViewError(f"{what}: the budget gives no point for {variable}")
        axes.append((numbers(index, what), point[variable], variable))
    values = numbers(group["attrs"].get("values", []), what)
    size = 1
    for index, _, _ in axes:
        size *= len(index)
    if not axes or len(values) != size:
        raise ViewError(f"{what}: {len(values)} values for axes of {size}")

    # linear in each axis, and beyond the table along its edge segment, as timers read it
    corners = [(0, 1.0)]
    for index, value, variable in axes:
        if len(index) > 1 and value < index[0]:
            low = 0
        else:
            low = max(i for i in range(len(index) - 1) if index[i] <= value) if len(index) > 1 else 0
        high = min(low + 1, len(index) - 1)
        part = 0.0 if high == low else (value - index[low]) / (index[high] - index[low])
        corners = [(offset * len(index) + position, weight * share)
                   for offset, weight in corners
                   for position, share in ((low, 1 - part), (high, part))]
    return sum(weight * values[offset] for offset, weight in corners)


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    libraries = [g for g in parse(text)["groups"] if g["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} libraries, not one")
    templates = {g["args"][0]: g for g in libraries[0]["groups"] if g["kind"] == "lu_table_template" and g["args"]}
    cells = [g for g in libraries[0]["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")

    # bus members stand as pins of their own
    pins = {}
    for group in cells[0]["groups"]:
        for pin in [group] if group["kind"] == "pin" else group["groups"] if group["kind"] == "bus" else []:
            if pin["kind"] == "pin" and pin["args"]:
                pins[pin["args"][0]] = pin
    return pins, templates


# one port's worst figure at the row's point
def measure(pin, port, row, templates):
    types, tables, _, bound = KINDS[row["kind"]]
    point = {
        "related_pin_transition": row["clock_slew_ps"],
        "input_net_transition": row["clock_slew_ps"],
        "constrained_pin_transition": row["data_slew_ps"],
        "total_output_net_capacitance": row["load_ff"],
    }
    figures = []
    for group in pin["groups"]:
        if group["kind"] != "timing":
            continue
        timing_type = group["attrs"].get("timing_type", "combinational")
        if timing_type not in types or group["attrs"].get("related_pin") != "clk":
            continue

        # the writer puts the early times in the group with an sdf_cond
        if timing_type == "rising_edge" and ("sdf_cond" in group["attrs"]) != (bound == "min"):
            continue
        found = [g for g in group["groups"] if g["kind"] in tables]
        if not found:
            raise ViewError(f"{port} {timing_type} arc without {' or '.join(tables)}")
        for child in found:
            figures.append(table(child, templates, point, f"{port} {timing_type} {child['kind']}"))
    if not figures:
        raise ViewError(f"{port} has no {row['kind']} arc")
    return max(figures) if bound == "max" else min(figures)


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    budget, slow, fast = sys.argv[1:]
    counts = {"PASS": 0, "FAIL": 0}

    def result(ok, text):
        word = "PASS" if ok else "FAIL"
        counts[word] += 1
        print(f"{word} {text}")

    def finish():
        print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
        return 1 if counts["FAIL"] else 0

    try:
        with open(budget, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        result(False, f"budget: cannot read {budget}: {error.strerror}")
        return finish()
    if not rows or set(COLUMNS) - set(rows[0]):
        result(False, f"budget: {budget} needs the columns {' '.join(COLUMNS)}")
        return finish()
    groups = {}
    for row in rows:
        if row["kind"] not in KINDS or row["corner"] not in ("slow", "fast"):
            result(False, f"budget: row of {row['group']} has kind {row['kind']} at corner {row['corner']}")
            return finish()
        try:
            for column in ("limit_ps", "clock_slew_ps", "data_slew_ps", "load_ff"):
                row[column] = float(row[column]) if row[column].strip() else None
        except ValueError:
            result(False, f"budget: row {row['group']} {row['corner']} {row['kind']} has {column} '{row[column]}'")
            return finish()
        if row["limit_ps"] is None:
            result(False, f"budget: row {row['group']} {row['corner']} {row['kind']} has no limit")
            return finish()
        if groups.setdefault(row["group"], row["ports"]) != row["ports"]:
            result(False, f"budget: group {row['group']} lists two sets of ports")
            return finish()

    views = {}
    for corner, path in (("slow", slow), ("fast", fast)):
        try:
            views[corner] = read_view(path)
        except ViewError as error:
            result(False, f"view {corner}: {error}")

    # every port in exactly one group, and every group's ports under a row of their direction
    members = {}
    for corner, (pins, _) in views.items():
        members[corner] = {group: [] for group in groups}
        homes = {}
        for group, patterns in groups.items():
            for port in pins:
                if any(matches(port, pattern) for pattern in patterns.split()):
                    members[corner][group].append(port)
                    homes.setdefault(port, []).append(group)
            if not members[corner][group]:
                result(False, f"{group} {corner} ports: matches no port")
        strays = [p for p in sorted(pins) if p != "clk" and len(homes.get(p, [])) != 1]
        for port in strays[:5]:
            result(False, f"ports {corner}: {port} falls in {len(homes.get(port, []))} groups {' '.join(homes.get(port, []))}".rstrip())
        if len(strays) > 5:
            result(False, f"ports {corner}: {len(strays) - 5} more ports outside exactly one group")
        for group in groups:
            kinds = [KINDS[row["kind"]][2] for row in rows if row["group"] == group]
            for port in members[corner][group]:
                if pins[port]["attrs"].get("direction") not in kinds:
                    result(False, f"{group} {corner} ports: {port} is under no row of its direction")
                    break

    # each row against its view
    for row in rows:
        group, kind, corner = row["group"], row["kind"], row["corner"]
        label = f"{group} {corner} {kind}"
        if corner not in views:
            result(False, f"{label}: no view")
            continue
        pins, templates = views[corner]
        direction, bound = KINDS[kind][2], KINDS[kind][3]
        ports = [p for p in members[corner][group] if pins[p]["attrs"].get("direction") == direction]
        if not ports:
            result(False, f"{label}: no {direction} in the group")
            continue
        limit = row["limit_ps"]
        worst = None
        errors = []
        for port in sorted(ports):
            try:
                figure = measure(pins[port], port, row, templates)
            except ViewError as error:
                errors.append(str(error))
                continue
            margin = limit - figure if bound == "max" else figure - limit
            if worst is None or margin < worst[0]:
                worst = (margin, port, figure)
        if errors:
            more = f" (and {len(errors) - 1} more)" if len(errors) > 1 else ""
            result(False, f"{label}: {errors[0]}{more}")
            continue
        margin, port, figure = worst
        result(margin >= 0, f"{label}: worst margin {margin:.1f} ps at {port} ({figure:.1f} ps, limit {limit:g} ps)")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
