#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDITED = {"config.mk", "openRoad"}


def fail(message):
    print(f"product_rules: {message}", file=sys.stderr)
    sys.exit(1)


def stock_setting(text, name):
    found = re.findall(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    if not found:
        fail(f"the stock config.mk sets no {name}")
    return found[-1]


def main():
    parser = argparse.ArgumentParser(description="Build the tightened ASAP7 platform copy.")
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--rules", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "product_rules.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-layer", default="M7")
    args = parser.parse_args()

    stock_config = os.path.join(args.stock, "config.mk")
    tracks = os.path.join(args.stock, "openRoad", "make_tracks.tcl")
    for path in (stock_config, tracks, args.rules):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    stock_text = open(stock_config).read()

    # TIGHTENING ONLY
    stock_max = stock_setting(stock_text, "MAX_ROUTING_LAYER")
    if LAYERS.index(args.max_layer) > LAYERS.index(stock_max):
        fail(f"{args.max_layer} is above the stock top routing layer {stock_max}")
    stock_clock = stock_setting(stock_text, "MIN_CLK_ROUTING_LAYER")
    if LAYERS.index(stock_clock) > LAYERS.index("M5"):
        fail(f"the stock lowest clock layer {stock_clock} is above M5")
    if "set_placement_padding" in stock_text or "dbObstruction" in open(tracks).read():
        fail("the stock platform already pads or obstructs; review the rules before tightening it again")

    # COPY
    if os.path.lexists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "openRoad"))
    for entry in sorted(os.listdir(args.stock)):
        if entry not in EDITED:
            os.symlink(os.path.join(args.stock, entry), os.path.join(args.out, entry))
    for entry in sorted(os.listdir(os.path.join(args.stock, "openRoad"))):
        if entry != "make_tracks.tcl":
            os.symlink(os.path.join(args.stock, "openRoad", entry), os.path.join(args.out, "openRoad", entry))
    shutil.copyfile(args.rules, os.path.join(args.out, "product_rules.tcl"))

    with open(os.path.join(args.out, "openRoad", "make_tracks.tcl"), "w") as out:
        out.write(open(tracks).read())
        out.write("\n# Product rule: reserved M6 and M7 tracks\n")
        out.write("source $::env(PLATFORM_DIR)/product_rules.tcl\n")
        out.write("product_reserve_tracks\n")

    with open(os.path.join(args.out, "config.mk"), "w") as out:
        out.write(stock_text)
        out.write("\n# Product rules, written by flow/product_rules.py\n")
        out.write(f"export MAX_ROUTING_LAYER = {args.max_layer}\n")
        out.write("export PRODUCT_RULES_TCL = $(PLATFORM_DIR)/product_rules.tcl\n")
        out.write("export CLOCK_TRUNK_LAYERS = M5-M7\n")
        out.write("# Clock nets above the leaves route on the trunk layers\n")
        out.write("export MIN_CLK_ROUTING_LAYER = M5\n")

    print(f"product_rules: tightened copy of {args.stock} in {args.out}")


if __name__ == "__main__":
    main()
