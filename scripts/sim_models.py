import re
from pathlib import Path

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)


def write_cell_models(model_dir, out_file, flavors=("R", "L", "SL")):
    """One file with the kit's cell models for every flavor. The kit ships
    the RVT models alone, and the flavors share their function. Taps, fill
    and decaps come as empty modules."""
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + sorted(Path(model_dir).glob("empty.v"))
    if not files:
        raise FileNotFoundError(f"no cell models in {model_dir}")
    primitives = {}
    modules = {}
    for file in files:
        text = file.read_text(errors="replace")
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise ValueError(f"no cell modules read from {model_dir}")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        stem = name[: -len("R")]
        for flavor in flavors:
            lines.append(text.replace(name, stem + flavor, 1))
    lines.append("`endcelldefine")
    Path(out_file).write_text("\n".join(lines) + "\n")
    return len(modules)
