import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

# Every way out but a finished comparison must end in exit 2, never in 0 or
# 1, because 1 is the verdict that a layer outside the metal stack differs.
EXIT_PASS, EXIT_FAIL, EXIT_ERROR = 0, 1, 2

try:
    import klayout.db as db
except ImportError as error:
    print(f"masks: ERROR no KLayout module: {error}")
    sys.exit(EXIT_ERROR)


class CompareError(Exception):
    pass


def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise CompareError(f"not a layer/datatype pair: {text}")
    return int(match.group(1)), int(match.group(2))


# layer names and the wiring stack from the technology
# Names come from the layer properties file that the technology names,
# then from its LEF/DEF layer map. The metal and via layers are the M and V
# symbols of its connectivity, whatever the datatype. The V0 contact is
# called "contact" there and is drawn inside the cells only, so it counts
# with the base layers.
def read_technology(tech_path):
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read technology {tech_path}: {error}")

    names = {}
    properties_file = tech.findtext("layer-properties_file")
    if properties_file:
        properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
        try:
            properties = ElementTree.parse(properties_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read layer properties {properties_path}: {error}")
        for entry in properties.iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)

    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    wiring = {}
    for symbol in tech.iter("symbols"):
        match = re.fullmatch(r"\s*([MV])(\d+)\s*=\s*'(\d+)/\d+'\s*", symbol.text or "")
        if match:
            wiring[int(match.group(3))] = "metal" if match.group(1) == "M" else "via"

    if not names:
        raise CompareError(f"no layer names in {tech_path}")
    if not any(kind == "metal" for kind in wiring.values()) or not any(kind == "via" for kind in wiring.values()):
        raise CompareError(f"no metal and via layers in the connectivity of {tech_path}")
    return names, wiring


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, expected one")
    if all(tops[0].begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        raise CompareError(f"no shapes under {tops[0].name} in {path}")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# mask shapes
# A changed shape is one polygon of the merged XOR of the flattened layer,
# that is one connected area that is drawn in one file and not in the
# other. The tiles clip the XOR, so it is merged again before counting.
def xor_counts(base, changed, keys, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    lines = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base[1].begin_shapes_rec(layer_index(base[0], key)))
        processor.input(f"b{number}", changed[1].begin_shapes_rec(layer_index(changed[0], key)))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        lines.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";\n".join(lines))
    processor.execute("mask XOR")
    return {key: region.merged().count() for key, region in results.items()}


# labels
# Texts are not mask shapes but may stand on a mask layer. Each one whose
# string and position are found in one file and not the other counts as a
# changed shape.
def text_counts(layout, top, keys):
    counts = {}
    for key in keys:
        index = layout.find_layer(*key)
        texts = db.Texts() if index is None else db.Texts(top.begin_shapes_rec(index))
        counts[key] = collections.Counter((text.string, text.x, text.y) for text in texts.each())
    return counts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name for a layer that the kit does not name")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    options = parser.parse_args()
    if options.threads < 1 or options.tile <= 0:
        raise CompareError("--threads and --tile must be positive")
    start = time.monotonic()

    names, wiring = read_technology(options.tech)
    for item in options.name:
        layer, _, name = item.partition("=")
        if not name.strip():
            raise CompareError(f"--name needs LAYER/DATATYPE=NAME, got {item}")
        names[parse_layer(layer)] = name.strip()

    base = read_layout(options.base)
    changed = read_layout(options.changed)
    if abs(base[0].dbu - changed[0].dbu) > 1e-12:
        raise CompareError(f"database units differ: {base[0].dbu} and {changed[0].dbu}")

    keys = sorted(layer_keys(base[0]) | layer_keys(changed[0]))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CompareError(f"layers without a name: {', '.join(unnamed)}")

    changed_shapes = xor_counts(base, changed, keys, options.tile, options.threads)
    base_texts = text_counts(base[0], base[1], keys)
    changed_texts = text_counts(changed[0], changed[1], keys)
    for key in keys:
        only_base = base_texts[key] - changed_texts[key]
        only_changed = changed_texts[key] - base_texts[key]
        changed_shapes[key] += sum(only_base.values()) + sum(only_changed.values())

    differing = [key for key in keys if changed_shapes[key]]
    outside = []
    for key in differing:
        kind = wiring.get(key[0], "other")
        if kind == "other":
            outside.append(key)
        count = changed_shapes[key]
        print(f"masks: {names[key]} ({key[0]}/{key[1]}, {kind}): {count} changed shape{'' if count == 1 else 's'}")

    summary = f"{len(differing)} of {len(keys)} layers differ in {time.monotonic() - start:.0f} s"
    if outside:
        listed = ", ".join(names[key] for key in outside)
        print(f"masks: FAIL {summary}, {len(outside)} outside metal and via: {listed}")
        return EXIT_FAIL
    print(f"masks: PASS {summary}, all metal or via")
    return EXIT_PASS


if __name__ == "__main__":
    try:
        status = main()
    except CompareError as error:
        print(f"masks: ERROR {error}")
        status = EXIT_ERROR
    except SystemExit as exit_request:
        status = EXIT_ERROR if exit_request.code else EXIT_PASS
    except BaseException as error:
        traceback.print_exc()
        print(f"masks: ERROR crashed: {error!r}")
        status = EXIT_ERROR
    sys.stdout.flush()
    sys.exit(status)
