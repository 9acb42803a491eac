"""Picture of the assembled chip's GDS, every cell level drawn."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None or top.name != "ephraim_trig":
        sys.exit(f"chip_picture: top cell of {args.gds} is not ephraim_trig")
    lanes = [inst for inst in top.each_inst() if inst.cell.name == "trig_lane"]
    if len(lanes) != 4:
        sys.exit(f"chip_picture: {len(lanes)} trig_lane instances in {args.gds}, not 4")
    if layout.cell("trig_lane").bbox().empty():
        sys.exit("chip_picture: trig_lane is empty, the lane's GDS was not merged")

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"chip_picture: {args.out}, {args.width} x {height} px, die {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
