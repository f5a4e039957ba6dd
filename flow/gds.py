# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and the LEFs by full path.
    # The technology file names its LEFs relative to the DEF, which loses the
    # vias of a DEF read from another folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lefs.split()
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"no cell {args.design} in {args.def_file}")
    print(f"read {args.def_file}: {layout.cells()} cells")

    # Replace each cell's LEF view by its layout from the cell libraries
    wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    merged = set()
    blocks_read = []
    for path in args.cells.split():
        library = db.Layout()
        library.read(path)

        # Read a hardened block's layout into the design itself, with the
        # block's cell left as a ghost to be filled. A copied tree would get
        # renamed copies of the cells and vias below it ("INVx1_ASAP7_75t_R$1"),
        # where reading it keeps the cells already merged and adds the rest.
        blocks = [name for name in wanted if name not in merged and library.cell(name) is not None
                  and library.cell(name).child_cells()]
        if blocks:
            for name in blocks:
                wanted[name].clear()
                wanted[name].ghost_cell = True
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
            layout.read(path, options)
            merged.update(blocks)
            blocks_read += blocks
            print(f"read {path} into the design for {blocks}")

        for name, cell in wanted.items():
            if name in merged:
                continue
            source = library.cell(name)
            if source is None:
                continue
            cell.clear()
            cell.copy_tree(source)
            merged.add(name)
        print(f"merged {path}: {len(merged)} cells so far")

    # Place each turned or mirrored block by its lower-left corner. The DEF
    # reader placed the block's LEF view, whose outline it could not see once
    # the cell was emptied, so a mirrored copy ended a whole width to the side.
    block_names = merged & set(blocks_read)
    for instance in top.each_inst():
        if instance.cell.name not in block_names:
            continue
        trans = instance.trans
        turned = db.Trans(trans.rot, trans.is_mirror(), 0, 0)
        corner = instance.cell.bbox().transformed(turned).p1
        if corner.x != 0 or corner.y != 0:
            instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp.x - corner.x, trans.disp.y - corner.y)
            print(f"placed {instance.cell.name} by its corner at {instance.bbox().p1}")

    # Fail on a cell without a layout, unless it may stay empty. The DEF
    # reader makes a cell of its own for each via, which stays as read.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in wanted if name not in merged and not name.startswith("VIA")]
    empty = sorted(name for name in missing if allowed and allowed.fullmatch(name))
    missing = sorted(set(missing) - set(empty))
    if missing:
        sys.exit(f"cells without a layout: {missing[:20]}")

    # Empty each cell that has no layout. The DEF reader filled it with the
    # macro's LEF pins and obstructions, which are an abstract and not its
    # drawn metal; the kit's macros stand as empty cells, as black boxes.
    for name in empty:
        wanted[name].clear()
    print(f"result gds: {len(merged)} cells merged, left without a layout: {empty}")

    # Write the design's cell and all below it, without time stamps, so that
    # a rebuild from the same database gives the same file and a level's
    # sign-off run still matches the GDS that the level above reads
    top_only = db.SaveLayoutOptions()
    top_only.gds2_write_timestamps = False
    top_only.add_cell(top.cell_index())
    layout.write(args.out, top_only)
    print(f"result gds: wrote {args.out}")


if __name__ == "__main__":
    main()
