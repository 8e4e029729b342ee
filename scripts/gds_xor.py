import collections
import os
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
                "TopVia1", "TopMetal1"}
METAL_PURPOSES = {"drawing", "pin", "label", "text", "filler"}

lines = []


def say(text):
    print(f"gds_xor: {text}")
    lines.append(text)


def write_report():
    path = globals().get("report")
    if not path:
        return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A message given to sys.exit ends the batch run with status 0, so failures exit with 1 here.
def fail(text):
    say(f"FAIL, {text}")
    write_report()
    raise SystemExit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"no {name} given (-rd {name}=...)")
    return value


# settings from -rd
base = setting("base")
respin = setting("respin")
report = setting("report")
top = setting("top", "htt")
threads = int(setting("threads", "4"))
tile_um = float(setting("tile", "100"))
layer_file = setting("layers", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                                            "tech", "sg13g2.lyp"))

# layer names from the kit's layer properties
try:
    tree = ElementTree.parse(layer_file)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer properties {layer_file} ({error})")
names = {}
for entry in tree.getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source:
        continue
    layer, _, datatype = source.partition("@")[0].partition("/")
    try:
        names[(int(layer), int(datatype))] = name.strip()
    except ValueError:
        continue
metal = {key for key, name in names.items()
         if name.partition(".")[0] in METAL_LAYERS and name.partition(".")[2] in METAL_PURPOSES}
if len({names[key].partition(".")[0] for key in metal}) != len(METAL_LAYERS):
    fail(f"{layer_file} lacks some of {', '.join(sorted(METAL_LAYERS))}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path} ({error})")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no top cell {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


started = time.time()
say(f"base {base}")
say(f"respin {respin}")
base_layout, base_top, base_layers = load(base)
respin_layout, respin_top, respin_layers = load(respin)
if abs(base_layout.dbu - respin_layout.dbu) > 1e-12:
    fail(f"database units differ, {base_layout.dbu} um against {respin_layout.dbu} um")
dbu = base_layout.dbu
loaded = time.time() - started


def has_texts(layout, cell, index):
    cells = [cell.cell_index()] + list(cell.called_cells())
    return any(next(layout.cell(child).shapes(index).each(db.Shapes.STexts), None) is not None for child in cells)


def shapes(layout, cell, layers, key):
    """Flat shapes and texts of one layer under the top cell, empty where the layer is absent."""
    if key not in layers:
        return db.RecursiveShapeIterator(layout, cell, layout.layer(*key)), []
    texts = []
    if has_texts(layout, cell, layers[key]):
        labels = cell.begin_shapes_rec(layers[key])
        labels.shape_flags = db.Shapes.STexts
        texts = [(text.string, text.x, text.y) for text in db.Texts(labels).each()]
    return cell.begin_shapes_rec(layers[key]), texts


def compare(key):
    base_shapes, base_texts = shapes(base_layout, base_top, base_layers, key)
    respin_shapes, respin_texts = shapes(respin_layout, respin_top, respin_layers, key)
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.input("a", base_shapes)
    processor.input("b", respin_shapes)
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    moved = collections.Counter(base_texts)
    moved.subtract(collections.Counter(respin_texts))
    return difference.area() * dbu * dbu, difference.merged().count(), sum(abs(n) for n in moved.values())


# XOR of every layer in either file
rows = []
faults = []
for key in sorted(set(base_layers) | set(respin_layers)):
    name = names.get(key, "unmapped")
    kind = "metal" if key in metal else "base"
    presence = "" if key in base_layers and key in respin_layers else (
        "base only" if key in base_layers else "respin only")
    begun = time.time()
    try:
        area, polygons, texts = compare(key)
    except Exception as error:
        faults.append(f"{name} {key[0]}/{key[1]} could not be compared ({error})")
        continue
    print(f"gds_xor: {name} {key[0]}/{key[1]} {time.time() - begun:.1f} s")
    if polygons or texts or presence:
        rows.append((name, key, kind, area, polygons, texts, presence))
elapsed = time.time() - started

layers = len(set(base_layers) | set(respin_layers))
say(f"{layers} layers compared flat from {top}, tiles of {tile_um:g} um on {threads} threads, "
    f"{elapsed:.0f} s ({loaded:.0f} s reading)")
if rows:
    say(f"{'layer':<20} {'gds':>7}  {'class':<5} {'xor area (um2)':>14} {'polygons':>8} {'texts':>6}")
for name, key, kind, area, polygons, texts, presence in rows:
    say(f"{name:<20} {f'{key[0]}/{key[1]}':>7}  {kind:<5} {area:>14.3f} {polygons:>8} {texts:>6}"
        + (f"  {presence}" if presence else ""))
changed = [f"{name} {key[0]}/{key[1]}" for name, key, kind, *_ in rows if kind == "base"]
if changed:
    faults.append(f"base layers differ: {', '.join(changed)}")
if faults:
    fail("; ".join(faults))
metal_changed = [name for name, key, kind, *_ in rows if kind == "metal"]
say(f"PASS, base layers identical, {len(metal_changed)} metal and via layers differ"
    + (f": {', '.join(metal_changed)}" if metal_changed else ""))
write_report()
