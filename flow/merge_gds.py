#!/usr/bin/env python3
"""GDS merge of the final DEF with the standard-cell layouts."""

import glob
import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    macros = os.environ.get("FLOW_MACROS", "").split()
    if not macros:
        sys.exit("merge_gds: FLOW_MACROS names no macros")
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros]
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Draw cells from their GDS; the SRAMs ship no layout, so they keep their LEF view
    config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    config.macro_resolution_mode = 0

    print(f"merge_gds: reading {def_path}")
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
    print(f"merge_gds: {top.name}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
    layout.write(gds_path)
    print(f"merge_gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
