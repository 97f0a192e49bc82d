import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, with its LEF/DEF layer map")
parser.add_argument("--def", dest="defs", nargs=3, action="append", default=[], metavar=("LEVEL", "BASE", "CHANGED"))
parser.add_argument("--gds", nargs=3, action="append", default=[], metavar=("LEVEL", "BASE", "CHANGED"))
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

failures = 0


class Refusal(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def reason(error):
    return str(error) if isinstance(error, Refusal) else f"{type(error).__name__}: {error}"


def report(level, item, passed, text, details=()):
    global failures
    if not passed:
        failures += 1
    print(f"base_layers {'PASS' if passed else 'FAIL'} {level} {item}: {text}")
    for detail in details:
        print(f"  {detail}")


# layers of the kit from M1 up
def kit_layers(tech):
    if not Path(tech).is_file():
        raise Refusal(f"missing {tech}")
    root = ElementTree.parse(tech).getroot()
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    mapped = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map)}
    if "M1" not in mapped:
        raise Refusal(f"no M1 in the LEF/DEF layer map of {tech}")

    # The stack is followed through the kit's connections (M1,V1,M2 and so on), so every via and metal above M1
    # comes from the kit rather than from a list kept here.
    upward = {}
    for connection in root.iter("connection"):
        lower, via, upper = (part.strip() for part in connection.text.split(","))
        upward[lower] = (via, upper)
    stack = ["M1"]
    while stack[-1] in upward:
        via, upper = upward[stack[-1]]
        if via not in mapped:
            raise Refusal(f"{via} between {stack[-1]} and {upper} is not in the layer map of {tech}")
        stack.append(via)
        if upper not in mapped or upper in stack:
            break
        stack.append(upper)
    if len(stack) < 3:
        raise Refusal(f"no via stack above M1 in the connections of {tech}")
    upper_numbers = {mapped[name][0]: name for name in stack}

    names = {pair: name for name, pair in mapped.items()}
    properties = root.findtext("layer-properties_file")
    if properties:
        properties_path = Path(tech).parent / properties
        if not properties_path.is_file():
            raise Refusal(f"missing {properties_path}, named by {tech}")
        for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            if source:
                label = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
                if label:
                    names[(int(source.group(1)), int(source.group(2)))] = label
    return upper_numbers, names, stack


# every GDS layer below M1 equal in the flattened top cell
def compare_gds(level, base_path, changed_path, upper_numbers, names, stack):
    import klayout.db as db

    layouts = []
    for path in (base_path, changed_path):
        if not Path(path).is_file():
            raise Refusal(f"missing {path}")
        layout = db.Layout()
        layout.read(str(path))
        if layout.cell(level) is None:
            raise Refusal(f"{path} has no cell {level}")
        layouts.append(layout)
    base, changed = layouts
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise Refusal(f"database units differ, {base.dbu} um in {base_path} and {changed.dbu} um in {changed_path}")

    present = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0:
                raise Refusal(f"layer {info} has no GDS number")
            present.add((info.layer, info.datatype))
    compared = sorted(key for key in present if key[0] not in upper_numbers)
    skipped = sorted(key for key in present if key[0] in upper_numbers)

    def label(key):
        name = names.get(key)
        if name:
            return f"{key[0]}/{key[1]} {name}"
        if key[0] in upper_numbers:
            return f"{key[0]}/{key[1]} {upper_numbers[key[0]]}"
        return f"{key[0]}/{key[1]} (not in the kit's map)"

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differences = []
    label_count = 0
    for key in compared:
        regions = []
        texts = []
        for layout in layouts:
            top = layout.cell(level)
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
                texts.append(collections.Counter())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            iterator = top.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            texts.append(collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each()))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox()
            differences.append(f"{label(key)}: {counted(difference.count(), 'polygon')} in the XOR, within "
                               f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}; "
                               f"{box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
        if texts[0] != texts[1]:
            only_base = texts[0] - texts[1]
            only_changed = texts[1] - texts[0]
            first = next(iter(only_base or only_changed))
            differences.append(f"{label(key)}: {counted(sum(only_base.values()), 'label')} only in the base and "
                               f"{sum(only_changed.values())} only in the changed layout, first '{first[0]}' at "
                               f"({first[1] * base.dbu:.3f}, {first[2] * base.dbu:.3f}) um")
        label_count += sum(texts[0].values())

    details = [f"compared: {', '.join(label(key) for key in compared)}",
               f"M1 and above, not compared: {', '.join(f'{key[0]}/{key[1]}' for key in skipped)}"]
    summary = (f"{len(compared)} layers below M1 or outside the kit's stack compared on the flattened {level}, "
               f"shapes by XOR and {label_count} labels by text and place; the other {len(skipped)} layers of the "
               f"two files are M1 and above (M1 to {stack[-1]})")
    if differences:
        report(level, "gds", False, f"{counted(len(differences), 'difference')}, first {differences[0]}; {summary}",
               differences[1:20] + details)
    else:
        report(level, "gds", True, summary, details)


# DEF components, statement by statement
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_WORD = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"}


def read_components(path):
    if not Path(path).is_file():
        raise Refusal(f"missing {path}")
    units = None
    declared = None
    components = {}
    statement = []
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if declared is None:
                found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if found:
                    units = int(found.group(1))
                found = re.fullmatch(r"COMPONENTS (\d+) ;", text)
                if found:
                    declared = int(found.group(1))
                continue
            if text == "END COMPONENTS":
                if statement:
                    raise Refusal(f"{path} line {statement[0]}: statement without its ';' before END COMPONENTS")
                break
            if not text or text.startswith("#"):
                continue
            if not statement:
                statement = [number]
            statement.extend(text.replace(";", " ; ").split())
            if statement[-1] == ";":
                name, placement = parse_component(path, statement[0], statement[1:-1])
                if name in components:
                    raise Refusal(f"{path} line {statement[0]}: {name} is listed twice")
                components[name] = placement
                statement = []
        else:
            raise Refusal(f"{path} has no COMPONENTS section" if declared is None else f"{path} has no END COMPONENTS")
    if units is None:
        raise Refusal(f"{path} has no UNITS DISTANCE MICRONS line before its components")
    if declared != len(components):
        raise Refusal(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


def parse_component(path, number, words):
    def refuse():
        raise Refusal(f"{path} line {number}: can't parse '{' '.join(words)[:160]}'")

    if len(words) < 3 or words[0] != "-":
        refuse()
    name, master = words[1], words[2]
    status, place, orientation = "UNPLACED", None, None
    position = 3
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            refuse()
        keyword = words[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = words[position:position + 5]
            if (len(part) != 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTATIONS
                    or not all(re.fullmatch(r"-?\d+", value) for value in part[1:3])):
                refuse()
            status, place, orientation = keyword, (int(part[1]), int(part[2])), part[4]
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ONE_WORD:
            position += 1
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            while position < len(words) and words[position] != "+":
                position += 1
        else:
            refuse()
        if position > len(words):
            refuse()
    return name, (master, status, place, orientation)


def compare_def(level, base_path, changed_path):
    base_units, base = read_components(base_path)
    changed_units, changed = read_components(changed_path)
    if base_units != changed_units:
        raise Refusal(f"units differ, {base_units} per um in {base_path} and {changed_units} in {changed_path}")

    def where(placement):
        master, status, place, orientation = placement
        return f"{status} ( {place[0]} {place[1]} ) {orientation}" if place else status

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    remastered, restated, moved = [], [], []
    for name in sorted(set(base) & set(changed)):
        old, new = base[name], changed[name]
        if old[0] != new[0]:
            remastered.append(f"{name} {old[0]} is now {new[0]}")
        if old[1] != new[1]:
            restated.append(f"{name} {where(old)} is now {where(new)}")
        elif old[2:] != new[2:]:
            moved.append(f"{name} {where(old)} is now {where(new)}")

    groups = [("added", [f"{name} {changed[name][0]} {where(changed[name])}" for name in added]),
              ("removed", [f"{name} {base[name][0]} {where(base[name])}" for name in removed]),
              ("with another master", remastered),
              ("with another placement status", restated),
              ("moved or turned", moved)]
    found = [(title, items) for title, items in groups if items]
    if found:
        text = "; ".join(f"{len(items)} {title}, first {items[0]}" for title, items in found)
        details = [f"{title}: {item}" for title, items in found for item in items[:10]]
        report(level, "def", False, f"{text} ({len(base)} components in the base, {len(changed)} in the changed layout)",
               details)
    else:
        report(level, "def", True, f"{len(base)} components equal in name, master, placement status, place and "
                                   f"orientation; none added or removed")


if not arguments.defs and not arguments.gds:
    report("-", "arguments", False, "no --def or --gds given")
    sys.exit(1)

kit = None
if arguments.gds:
    try:
        kit = kit_layers(arguments.tech)
    except Exception as error:
        report("-", "kit", False, reason(error))

for level, base_path, changed_path in arguments.defs:
    try:
        compare_def(level, base_path, changed_path)
    except Exception as error:
        report(level, "def", False, reason(error))

for level, base_path, changed_path in arguments.gds:
    if kit is None:
        report(level, "gds", False, "not compared without the kit's layers")
        continue
    try:
        compare_gds(level, base_path, changed_path, *kit)
    except Exception as error:
        report(level, "gds", False, reason(error))

sys.exit(1 if failures else 0)
