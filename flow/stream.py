import os
import sys

import klayout.db as db

USAGE = "usage: python3 flow/stream.py DEF GDS"
TOP = "sge"
MACROS = {"fakeram_256x128", "fakeram_256x64"}
FLAVORS = ("R", "L", "SL")


def platform():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def reader_options(platform_dir):
    # the .lyt names its lef from the def's own folder, and a def read from anywhere else
    # then loses every via with only a warning, so the paths are given in full here
    # the cell lefs give each master its size, without which a flipped instance lands one
    # cell height off, and their drawing is left to the cell gds (macro resolution 2)
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(platform_dir, "lef")
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS] + \
        [os.path.join(lef_dir, f"{macro}.lef") for macro in sorted(MACROS)]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef
    return options, technology.dbu


def merge_cells(layout, platform_dir):
    libraries = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS]
    # at macro resolution 2 the def reader leaves every master as an empty cell
    top = layout.cell(TOP)
    wanted = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()}
    filled = set()
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for name in sorted(wanted - filled):
            if not library.has_cell(name):
                continue
            source = library.cell(name)
            target = layout.cell(name)
            target.copy_tree(source)
            target.ghost_cell = False
            filled.add(name)
    return wanted - filled


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    def_path, gds_path = sys.argv[1:]
    platform_dir = platform()
    options, dbu = reader_options(platform_dir)

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(def_path, options)
    if not layout.has_cell(TOP):
        sys.exit(f"stream: {def_path} has no cell {TOP}")

    # the srams have no layout in the kit and stay empty, as black boxes of their lef pins
    missing = merge_cells(layout, platform_dir)
    for name in missing & MACROS:
        layout.cell(name).ghost_cell = False
    missing -= MACROS
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    if [cell.name for cell in layout.top_cells()] != [TOP]:
        sys.exit(f"stream: top cells other than {TOP}")

    top = layout.cell(TOP)
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.upper().startswith("VIA"))
    if shapes == 0 or vias == 0:
        sys.exit(f"stream: the top cell holds {shapes} shapes and {vias} vias")
    print(f"stream: {layout.cells()} cells, {shapes} shapes and {vias} vias in {TOP}")

    layout.write(gds_path)
    print(f"stream: wrote {gds_path}")


if __name__ == "__main__":
    main()
