#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Cell models of every Vt flavour of ASAP7")
    parser.add_argument("platform", type=pathlib.Path, help="the ASAP7 platform folder")
    parser.add_argument("output", type=pathlib.Path, help="the Verilog file to write")
    arguments = parser.parse_args()

    # The platform has Verilog of the RVT cells only. The LVT and SLVT cells have the same functions, so
    # their models are the RVT ones under the other names.
    folder = arguments.platform / "verilog" / "stdcell"
    sources = []
    for family in FAMILIES:
        found = sorted(folder.glob(f"asap7sc7p5t_{family}_RVT_*.v"))
        if not found:
            sys.exit(f"cell_models: no RVT model of the {family} cells in {folder}")
        sources.append(found[0].read_text())
    sources.append((folder / "empty.v").read_text())
    text = "\n".join(sources)

    # The primitives stand under include guards in every file, so the copies can keep them.
    parts = [text]
    for flavour in FLAVOURS[1:]:
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(parts))
    modules = len(re.findall(r"^module\b", "\n".join(parts), re.M))
    print(f"cell_models: {modules} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
