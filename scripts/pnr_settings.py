#!/usr/bin/env python3
# Router settings for a placed nextpnr JSON

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a placed nextpnr JSON with its router settings changed")
    parser.add_argument("placed")
    parser.add_argument("output")
    parser.add_argument("setting", nargs="*", help="name=value, for example router2/currCongWeightMult=1.3")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("pnr_settings: expected one module, found %d" % len(modules))
    settings = next(iter(modules.values())).get("settings")
    if settings is None or settings.get("place") is None:
        sys.exit("pnr_settings: %s is not a placed design" % args.placed)

    # nextpnr keeps the settings of the placement run in the JSON, router
    # included, and they take precedence over its command line when the design
    # is loaded again
    for item in args.setting:
        name, equals, value = item.partition("=")
        if not equals or not name:
            sys.exit("pnr_settings: setting '%s' is not name=value" % item)
        settings[name] = value
        print("pnr_settings: %s = %s" % (name, value))

    with open(args.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
