import argparse
import os
import sys

import klayout.db as db

REMOVED_LAYERS = {"M8": (80, 0), "M9": (90, 0), "V7": (75, 0), "V8": (85, 0)}
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}


def stream(args):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The platform's .lyt names its LEFs relative to the DEF's folder, and a
    # DEF read from another folder then loses its vias with only a warning.
    # Absolute paths are given instead.
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.defin, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: no cell {args.design} in {args.defin}")

    # cell views from the libraries, vias kept as read from the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.design).copy_tree(top)

    # Fakerams have no layout and stay black boxes.
    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if cell.name in args.black_boxes:
                print(f"gds: {cell.name} is a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != args.design and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells without layout")

    final.write(args.output)
    print(f"gds: wrote {args.output}")
    return args.output


def check(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        print(f"gds: FAIL no cell {design} in {path}")
        return 1
    # Every cell lies under the top cell, so a layer is used if any cell has shapes on it.
    failures = 0
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + shapes
    for name, key in REMOVED_LAYERS.items():
        layers = [found for found in counts if found[0] == key[0]]
        shapes = sum(counts[found] for found in layers)
        if shapes:
            print(f"gds: FAIL {shapes} shapes on {name} ({key[0]}/*)")
            failures += 1
        else:
            print(f"gds: pass no shape on {name}")
    for name, key in VIA_LAYERS.items():
        shapes = counts.get(key, 0)
        if shapes == 0:
            print(f"gds: FAIL no {name} cut, vias were lost in streaming")
            failures += 1
        else:
            print(f"gds: pass {name} drawn ({shapes} shapes over all cells)")
    print(f"gds: {'FAIL' if failures else 'PASS'} {path}")
    return 1 if failures else 0


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="defin")
parser.add_argument("--cells", nargs="*", default=[])
parser.add_argument("--black-boxes", nargs="*", default=[])
parser.add_argument("--output")
parser.add_argument("--check", help="only check this GDS")
args = parser.parse_args()

if args.check:
    sys.exit(check(args.check, args.design))

# The stream is written under a working name and renamed only once it passes.
final_name = args.output
args.output = os.path.join(os.path.dirname(final_name), "part_" + os.path.basename(final_name))
stream(args)
if check(args.output, args.design):
    sys.exit(1)
os.replace(args.output, final_name)
