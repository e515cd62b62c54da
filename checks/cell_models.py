#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's folder of Verilog cell models")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

kit = pathlib.Path(arguments.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
if len(sources) < 6 or not all(source.is_file() for source in sources):
    print(f"cell models: the kit's models are missing in {kit}")
    sys.exit(1)

# The kit ships RVT models only. The other flavours are the same functions under other names.
# Flop and latch outputs get 10 ps, because zero-delay flops behind a clock tree race their neighbours.
text = ""
for source in sources:
    body = source.read_text()
    body = body.replace("buf (QN, int_fwire_IQN);", "buf #0.01 (QN, int_fwire_IQN);")
    body = body.replace("buf (Q, int_fwire_IQ);", "buf #0.01 (Q, int_fwire_IQ);")
    text += body + "\n"
flavours = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in ("L", "SL")]
pathlib.Path(arguments.output).write_text("\n".join(flavours))
print(f"cell models: {len(sources)} files of {kit} in RVT, LVT and SLVT to {arguments.output}")
