#!/usr/bin/env python3
"""Join a level's timing models, written in one session at several input edges, into one view.

usage: view_edges.py [--keep PIN,...] OUT EDGE=MODEL[,SLACKS] [EDGE=MODEL[,SLACKS] ...]

OpenSTA's write_timing_model gives each input's setup and hold as one value, taken at the input
transition that the session sets. Each MODEL here was written at the edge EDGE (ps) on every data input.
The view OUT is the first model with each of those values replaced by a table over the constrained
pin's transition, one entry an edge, so that the level above reads each input at the edge it delivers
(design review C23). Every other group must be the same in all models, within PLAY, and so must every line
outside the timing groups.

The models leave out the SDC's derates. SLACKS (flow/handoff.tcl) gives, at the model's edge, each data
input's worst setup and hold slack to each clock, with an input delay of 0 on that clock alone, without
and with the derates. Without them, the period less the setup slack and the negated hold slack are the
model's setup and hold; where that fails by over AGREE for any arc on a rising clock edge, this stops. Each
such arc then gets the difference that the derates make. The arcs on a falling edge, and those of the pins
named by --keep (static mode pins, such as the root muxes' select, whose arcs are clock-gating checks that
a pin's worst slack does not give), keep the model's values.

On any mismatch, or a model that lacks an arc that another has, this stops with an error and writes nothing.
"""
import re
import sys

TIMING = "      timing() {\n"
END = "      }\n"
TEMPLATE = "edge_template"
PLAY = 0.05  # ps
AGREE = 1.0  # ps


def group_key(body):
    """(related pin, timing type) of a timing group; the type is None where the group has none."""
    related = re.search(r'related_pin : "([^"]+)";', body)
    kind = re.search(r"timing_type : (\w+);", body)
    return related.group(1) if related else "", kind.group(1) if kind else None


def groups(path):
    """(lines, {(pin, related pin, timing type): (first line, last line)}) of a model."""
    lines = open(path).read().splitlines(keepends=True)
    found, pin, at = {}, None, 0
    while at < len(lines):
        line = lines[at]
        if match := re.match(r'    pin\("([^"]+)"\) \{$', line.rstrip("\n")):
            pin = match.group(1)
        if line == TIMING:
            end = lines.index(END, at)
            related, kind = group_key("".join(lines[at:end]))
            if pin is None or kind is None:
                sys.exit(f"{path}:{at + 1}: a timing group outside a pin, or without a type")
            key = (pin, related, kind)
            if key in found:
                sys.exit(f"{path}:{at + 1}: a second timing group {key}")
            found[key] = (at, end)
            at = end
        at += 1
    return lines, found


def same(one, other):
    """Whether two groups are alike but for numbers within PLAY of each other. A data input's edge
    reaches the clock paths only through the root mux's select, by hundredths of a picosecond."""
    number = r"-?[0-9]+\.[0-9]+"
    if re.sub(number, "#", one) != re.sub(number, "#", other):
        return False
    return all(abs(float(a) - float(b)) <= PLAY for a, b in zip(re.findall(number, one), re.findall(number, other)))


def constraint(body, path, key):
    """The scalar rise and fall constraints of a setup or hold group, or None for any other group."""
    if not re.search(r"timing_type : (setup|hold)_(rising|falling);", body):
        return None
    values = re.findall(r"(rise|fall)_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);\s*\}", body)
    if sorted(kind for kind, _ in values) != ["fall", "rise"]:
        sys.exit(f"{path}: {key} is not a pair of scalar constraints")
    return dict(values)


def slacks(path):
    """{(port, clock): {"period": float, 0: row, 1: row}}, each row {"max_rise": slack, ...} in ps."""
    found = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "clock", "period", "derated", "max_rise", "max_fall", "min_rise", "min_fall"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields")
            port, clock, period, derated = fields[:4]
            entry = found.setdefault((port, clock), {"period": float(period)})
            entry[int(derated)] = {name: slack_value(value, path, number) for name, value in zip(header[4:], fields[4:])}
    return found


def slack_value(text, path, number):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"{path}:{number}: unreadable slack {text!r}")
    return None if abs(value) >= 1e20 else value


def derated(key, values, table, path, keep):
    """The model's setup or hold values of one arc, each with the derates' difference added."""
    pin, clock, kind = key
    if not kind.endswith("_rising") or pin in keep:
        return values, False
    entry = table.get((pin, clock))
    if entry is None or 0 not in entry or 1 not in entry:
        sys.exit(f"{path}: no slack of {pin} to {clock} with and without derates")
    side = "max" if kind.startswith("setup") else "min"
    out = {}
    for edge in ("rise", "fall"):
        plain, with_derates = entry[0][f"{side}_{edge}"], entry[1][f"{side}_{edge}"]
        if plain is None or with_derates is None:
            sys.exit(f"{path}: {pin} has no {side} path to {clock} on a {edge}, but the model has {kind}")
        own = entry["period"] - plain if side == "max" else -plain
        model = float(values[edge])
        if abs(own - model) > AGREE:
            sys.exit(f"{path}: {pin} {kind} {edge} to {clock}: the slack gives {own:.2f} ps, the model {model:.2f} ps")
        out[edge] = f"{model + plain - with_derates:.5f}"
    return out, True


def ordered(text, path):
    """The view with each pin's timing groups sorted by related pin and type. The model writer's order of
    them changes from run to run, which would make two writes of the same view differ."""
    lines, out, at = text.splitlines(keepends=True), [], 0
    while at < len(lines):
        if lines[at] != TIMING:
            out.append(lines[at])
            at += 1
            continue
        found = []
        while at < len(lines) and lines[at] == TIMING:
            end = lines.index(END, at)
            body = "".join(lines[at:end + 1])
            found.append((group_key(body), body))
            at = end + 1
        keys = [key for key, _ in found]
        if len(set(keys)) != len(keys):
            sys.exit(f"{path}: two timing groups of one pin share a related pin and type")
        out += [body for _, body in sorted(found)]
    return "".join(out)


def main():
    arguments, keep = sys.argv[1:], set()
    if arguments[:1] == ["--keep"]:
        keep = set(arguments[1].split(","))
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    out, models = arguments[0], []
    for argument in arguments[1:]:
        edge, _, paths = argument.partition("=")
        path, _, slack_path = paths.partition(",")
        models.append((float(edge), path, *groups(path), slacks(slack_path) if slack_path else None))
    models.sort(key=lambda model: model[0])
    if len({model[-1] is None for model in models}) > 1:
        sys.exit("slacks for some edges and not for others")
    edges = [edge for edge, *_ in models]
    if len(set(edges)) != len(edges):
        sys.exit("two models at one edge")
    _, first, lines, base, _ = models[0]

    def outside(model_lines, model_groups):
        inside = {n for start, end in model_groups.values() for n in range(start, end + 1)}
        return [line for n, line in enumerate(model_lines) if n not in inside]

    tables = {key: [] for key in base}
    corrected = 0
    for edge, path, other_lines, other, table in models:
        if set(other) != set(base):
            sys.exit(f"{path}: its arcs differ from {first}'s: {sorted(set(other) ^ set(base))[:4]}")
        if outside(other_lines, other) != outside(lines, base):
            sys.exit(f"{path}: lines outside the timing groups differ from {first}'s")
        for key, (start, end) in other.items():
            body = "".join(other_lines[start:end])
            value = constraint(body, path, key)
            if value is None and not same(body, "".join(lines[slice(*base[key])])):
                sys.exit(f"{path}: {key} differs from {first}'s by over {PLAY} ps, and is no setup or hold group")
            if value is not None and table is not None:
                value, changed = derated(key, value, table, path, keep)
                corrected += changed
            tables[key].append(value)

    index = ", ".join(f"{edge:.5f}" for edge in edges)
    text, written = "".join(lines), 0
    header = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
              f"    index_1(\"{index}\");\n  }}\n")
    if "  lu_table_template(" not in text:
        sys.exit(f"{first}: no table template to place the edge template beside")
    text = text.replace("  lu_table_template(", header + "  lu_table_template(", 1)

    # rewrite the groups from the last one up, so that earlier line numbers stay valid
    out_lines = text.splitlines(keepends=True)
    shift = len(header.splitlines())
    for key, (start, end) in sorted(base.items(), key=lambda item: -item[1][0]):
        values = tables[key]
        if values[0] is None:
            continue
        body = "".join(out_lines[start + shift:end + shift])
        for kind in ("rise", "fall"):
            series = ", ".join(value[kind] for value in values)
            body, count = re.subn(rf"{kind}_constraint\(scalar\) \{{\s*values\(\"[-0-9.]+\"\);\s*\}}",
                                  f"{kind}_constraint({TEMPLATE}) {{\n          index_1(\"{index}\");\n"
                                  f"          values(\"{series}\");\n        }}", body)
            if count != 1:
                sys.exit(f"{first}: {key} has {count} {kind} constraints")
        out_lines[start + shift:end + shift] = [body]
        written += 1
    text = ordered("".join(out_lines), first)
    with open(out, "w") as handle:
        handle.write(f"/* generated by flow/view_edges.py from models at input edges of {', '.join(f'{e:g}' for e in edges)} ps */\n")
        handle.write(text)
    derates = f", {corrected // len(edges)} of them with the derates' difference" if models[0][-1] is not None else ", without derates"
    print(f"{out}: {written} setup and hold groups as tables over {len(edges)} edges ({index} ps){derates}")


if __name__ == "__main__":
    main()
