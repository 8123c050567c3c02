# ============================================================================
# threshold_models.py
# Kit cell models under every threshold's names
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the kit's RVT cell models once for each threshold suffix.")
parser.add_argument("model_dir", help="folder of the kit's cell models")
parser.add_argument("output", help="Verilog file to write")
parser.add_argument("--suffixes", nargs="+", default=["R", "L", "SL"])
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
# The kit ships Verilog for the RVT cells only. The other thresholds share
# their function, so each model is written again under the other names. The
# primitives are guarded by `ifdef in the kit files, so repeating them is safe.
# empty.v holds the tap, fill and decap cells, which have no function.
folder = pathlib.Path(args.model_dir)
sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources or not (folder / "empty.v").exists():
    sys.exit(f"threshold_models: {folder} lacks asap7sc7p5t_*_RVT_*.v or empty.v")
sources.append(folder / "empty.v")

rvt_name = re.compile(r"\b(\w+)_ASAP7_75t_R\b")
texts = []
modules = 0
for source in sources:
    text = source.read_text()
    found = len(re.findall(r"^module\s+\w+_ASAP7_75t_R\b", text, re.MULTILINE))
    if found == 0:
        sys.exit(f"threshold_models: {source} holds no RVT cell module")
    modules += found
    texts.append((source, text))

# ----------------------------------------------------------------------------
# Copies by suffix
# ----------------------------------------------------------------------------
with open(args.output, "w") as output:
    for suffix in args.suffixes:
        for source, text in texts:
            output.write(f"// {source.name} as _ASAP7_75t_{suffix}\n")
            output.write(rvt_name.sub(rf"\1_ASAP7_75t_{suffix}", text))
            output.write("\n")

print(f"threshold_models: {modules} cells from {len(sources)} files, "
      f"as {', '.join(args.suffixes)}, in {args.output}")
