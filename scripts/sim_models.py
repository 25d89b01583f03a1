"""Kit cell and SRAM models for gate-level simulation in Icarus."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class SimError(Exception):
    pass


def kit_root():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SimError("PDK_ROOT is not set")
    root = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    if not root.is_dir():
        raise SimError(f"no IHP SG13G2 kit under {pdk}")
    return root


def cell_models(build):
    """Write a copy of the kit's cell models that Icarus can simulate behind a clock tree.

    Icarus stops at the kit's specify blocks (edge paths with ifnone), and with
    zero delays a flop behind a deeper clock branch samples its neighbour's new
    value. We drop the specify blocks, wire the timing-check inputs straight
    through, and give every flop and latch output 100 ps, which is more than
    any clock tree in zero-delay simulation.
    """
    source = kit_root() / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = kit_root() / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    for path in (source, primitives):
        if not path.is_file():
            raise SimError(f"missing kit model {path}")
    text = source.read_text()

    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text, delayed = re.subn(r"^(\s*)buf\s*\((Q|Q_N),", r"\1buf #(0.1) (\2,", text, flags=re.M)

    # every storage cell but the clock gates must have taken the delay
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, flags=re.S | re.M):
        name, body = match.groups()
        if not re.search(r"\bihp_(dff|latch)", body) or "GCLK" in body:
            continue
        if "#(0.1)" not in body:
            raise SimError(f"no output delay could be put on {name} in {source}")
    if delayed == 0:
        raise SimError(f"no flop output found in {source}")

    build.mkdir(parents=True, exist_ok=True)
    target = build / "sg13g2_stdcell_sim.v"
    target.write_text(text)
    return [target, primitives]


def sram_models():
    folder = kit_root() / "sg13g2_sram" / "verilog"
    # both levels' masters: the base's banks and FIFO, srp256's banks
    files = [folder / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
             folder / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
             folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in files:
        if not path.is_file():
            raise SimError(f"missing SRAM model {path}")
    return files


def compile_and_run(build, name, sources, plusargs, log, timeout):
    """Build with iverilog and run with vvp; the run's output goes to log."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SimError(f"{tool} is not installed")
    image = build / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image)] + [str(path) for path in sources]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        raise SimError(f"iverilog failed on {name}:\n{built.stdout}{built.stderr}")
    try:
        run = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"{name} ran past {timeout} s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise SimError(f"vvp exited with {run.returncode} on {name}, see {log}")
    return run.stdout


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)
