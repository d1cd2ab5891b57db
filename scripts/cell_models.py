#!/usr/bin/env python3
import os
import re
import sys

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells behave alike, so each flavor gets a copy
# under its own names. The primitives are guarded by the kit's own ifdefs and are defined once.
FLAVORS = ("R", "L", "SL")
FAMILIES = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py KIT_VERILOG_FOLDER OUTPUT_FOLDER", file=sys.stderr)
        sys.exit(1)
    kit_folder, output_folder = sys.argv[1:]

    sources = []
    for family in FAMILIES:
        matches = sorted(name for name in os.listdir(kit_folder) if re.match(rf"^asap7sc7p5t_{family}_RVT_\w+\.v$", name))
        if len(matches) != 1:
            print(f"cell models: {len(matches)} files for the {family} cells in {kit_folder}", file=sys.stderr)
            sys.exit(1)
        sources.append(os.path.join(kit_folder, matches[0]))

    os.makedirs(output_folder, exist_ok=True)
    for flavor in FLAVORS:
        with open(os.path.join(output_folder, f"cells_{flavor}.v"), "w") as output:
            for source in sources:
                with open(source) as kit_file:
                    text = kit_file.read()
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
                output.write("\n")


if __name__ == "__main__":
    main()
