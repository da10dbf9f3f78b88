"""File list of the reset bench"""

import argparse
import json

KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
BLACK_BOX = "rtl/top/event_readout.sv"
READOUT_MODEL = ["tb/readout_pkg.sv", "tb/event_readout_model.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    args = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in args.replace)
    files = json.load(open(args.design))["files"]
    black_boxes = [name for name in files if name == BLACK_BOX or name.endswith("/" + BLACK_BOX)]
    if len(black_boxes) != 1:
        raise SystemExit(f"file-list: {args.design} no longer names {BLACK_BOX}")
    if unknown := sorted(set(replacements) - set(files)):
        raise SystemExit(f"file-list: {args.design} does not name {', '.join(unknown)}")

    # Swap the readout macro's black box for the bench model
    rtl = [replacements.get(name, name) for name in files if name != black_boxes[0]]
    lines = ["+define+FUNCTIONAL"] + MODELS + rtl + READOUT_MODEL + ["tests/xprop/reset_tb.sv"]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
