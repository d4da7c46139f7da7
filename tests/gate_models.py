"""ASAP7 cell models for gate-level simulation with Icarus, written into a build folder."""

import re
from pathlib import Path

MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
VT_SUFFIXES = ("R", "L", "SL")


def write_models(flow_home, out):
    """Copies of the kit's RVT models for every Vt suffix, as (files, module names).

    Every flop and latch output gets 50 ps of delay, because the models have none. In a netlist with a clock
    tree, a flop behind more clock buffers or a clock gate sees its edge some delta cycles after the flop that
    feeds it and would otherwise take the new value."""
    kit_models = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    directory = Path(out)
    directory.mkdir(parents=True, exist_ok=True)
    files = []
    names = set()
    for vt in VT_SUFFIXES:
        for source in MODEL_FILES:
            text = (kit_models / source).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            text, delayed = re.subn(r"\bbuf \((QN?), int_fwire_(IQN?)\);", r"buf #0.05 (\1, int_fwire_\2);", text)
            if source.startswith("asap7sc7p5t_SEQ") and delayed < 20:
                raise RuntimeError(f"{source}: {delayed} flop outputs found to delay, expected at least 20")
            target = directory / f"{Path(source).stem}_{vt}.v"
            target.write_text(text)
            files.append(target)
            names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return files, names
