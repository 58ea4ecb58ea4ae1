#!/usr/bin/env python3
"""Join a block's timing models, written in one session at several input edges, into one view.

usage: view_edges.py OUT EDGE=MODEL [EDGE=MODEL ...]

OpenSTA's write_timing_model gives each input's setup and hold as one value, taken at the input
transition that the session sets. Each MODEL here was written at the edge EDGE (ps) on every data input.
The view OUT is the first model with each of those values replaced by a table over the constrained
pin's transition, one entry an edge, so that the level above reads each input at the edge it delivers
(design review C23). Every other group must be the same in all models, within PLAY, and so must every line
outside the timing groups; if one is not, or a model lacks an arc that another has, this stops with an
error and writes nothing.
"""
import re
import sys

TIMING = "      timing() {\n"
END = "      }\n"
TEMPLATE = "edge_template"
PLAY = 0.05  # ps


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
            body = "".join(lines[at:end])
            related = re.search(r'related_pin : "([^"]+)";', body)
            kind = re.search(r"timing_type : (\w+);", body)
            if pin is None or kind is None:
                sys.exit(f"{path}:{at + 1}: a timing group outside a pin, or without a type")
            key = (pin, related.group(1) if related else "", kind.group(1))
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


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out, models = sys.argv[1], []
    for argument in sys.argv[2:]:
        edge, _, path = argument.partition("=")
        models.append((float(edge), path, *groups(path)))
    models.sort()
    edges = [edge for edge, *_ in models]
    if len(set(edges)) != len(edges):
        sys.exit("two models at one edge")
    _, first, lines, base = models[0]

    tables = {}
    for key, (start, end) in base.items():
        body = "".join(lines[start:end])
        tables[key] = [constraint(body, first, key)]
    for edge, path, other_lines, other in models[1:]:
        if set(other) != set(base):
            sys.exit(f"{path}: its arcs differ from {first}'s: {sorted(set(other) ^ set(base))[:4]}")
        outside = [line for n, line in enumerate(other_lines) if not any(s <= n <= e for s, e in other.values())]
        if outside != [line for n, line in enumerate(lines) if not any(s <= n <= e for s, e in base.values())]:
            sys.exit(f"{path}: lines outside the timing groups differ from {first}'s")
        for key, (start, end) in other.items():
            body = "".join(other_lines[start:end])
            value = constraint(body, path, key)
            if value is None and not same(body, "".join(lines[slice(*base[key])])):
                sys.exit(f"{path}: {key} differs from {first}'s by over {PLAY} ps, and is no setup or hold group")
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
    with open(out, "w") as handle:
        handle.write(f"/* generated by flow/view_edges.py from models at input edges of {', '.join(f'{e:g}' for e in edges)} ps */\n")
        handle.write("".join(out_lines))
    print(f"{out}: {written} setup and hold groups as tables over {len(edges)} edges ({index} ps)")


if __name__ == "__main__":
    main()
