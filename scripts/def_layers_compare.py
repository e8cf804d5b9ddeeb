"""Compares the routed wiring of two DEFs of one design, net by net and layer by layer.

usage: python3 scripts/def_layers_compare.py BASE.def CHANGED.def

A net is changed when its connections differ, and moved when only its wiring differs. For
each metal and via layer, it counts the wire segments and vias found in one DEF and not in
the other, and the nets that hold them. Components are compared by master, place and
orientation. Exits 1 where a DEF has no NETS section.
"""
import re
import sys
from collections import defaultdict


def read(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    start = text.find("\nCOMPONENTS ")
    if start >= 0:
        section = text[start:text.index("END COMPONENTS", start)]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if match:
                components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"{path}: no NETS section")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.group(1), match.group(2)
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", body, maxsplit=1)
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
        shapes = set()
        if len(head) > 1:
            wiring = re.sub(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", "\n", body[len(head[0]):])
            for line in wiring.split("\n"):
                words = line.split()
                if not words or words[0].startswith("+"):
                    continue
                layer = words[0]
                rest = " ".join(words[1:])
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
                via = re.search(r"\)\s*([A-Za-z]\S*)\s*$", rest)
                # expand '*' to the previous point's coordinate
                resolved = []
                for x, y in points:
                    if resolved:
                        x = resolved[-1][0] if x == "*" else x
                        y = resolved[-1][1] if y == "*" else y
                    resolved.append((x, y))
                for a, b in zip(resolved, resolved[1:]):
                    shapes.add((layer, "wire", tuple(sorted((a, b)))))
                if via and resolved:
                    name_of_via = via.group(1)
                    shapes.add((via_layer(name_of_via, layer), "via " + name_of_via, resolved[-1]))
        nets[name] = (pins, shapes)
    return components, nets


def via_layer(name, layer):
    match = re.match(r"(V\d)|VIA(\d)", name, re.I)
    if match:
        return match.group(1).upper() if match.group(1) else f"V{match.group(2)}"
    found = re.search(r"M(\d)M(\d)", name)
    if found:
        return f"V{min(int(found.group(1)), int(found.group(2)))}"
    return f"via on {layer}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_components, base = read(sys.argv[1])
    other_components, other = read(sys.argv[2])
    changed_components = sorted(name for name in set(base_components) | set(other_components)
                                if base_components.get(name) != other_components.get(name))
    changed = sorted(name for name in set(base) | set(other)
                     if name not in base or name not in other or base[name][0] != other[name][0])
    moved = sorted(name for name in set(base) & set(other)
                   if base[name][0] == other[name][0] and base[name][1] != other[name][1])
    by_layer = defaultdict(lambda: [0, set()])
    for name in set(base) | set(other):
        old = base.get(name, (None, set()))[1]
        new = other.get(name, (None, set()))[1]
        for shape in old ^ new:
            by_layer[shape[0]][0] += 1
            by_layer[shape[0]][1].add(name)
    print(f"components changed: {len(changed_components)}")
    for name in changed_components[:20]:
        print(f"  {name}")
    print(f"nets changed (connections): {len(changed)}")
    print(f"nets moved (wiring only): {len(moved)}")
    for name in moved:
        print(f"  moved {name}")

    def order(layer):
        match = re.match(r"([MV])(\d+)", layer)
        return (0 if not match else int(match.group(2)), layer) if match else (99, layer)

    print("layer  shapes  nets")
    for layer in sorted(by_layer, key=order):
        count, names = by_layer[layer]
        print(f"{layer:<6} {count:>6}  {len(names)}")


if __name__ == "__main__":
    main()
