import glob
import os
import subprocess

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "checks")
SIMULATOR = os.environ.get("SIMULATOR", os.path.join(ROOT, "tools", "sim", "simulate"))
REGISTER_CELLS = os.path.join(ROOT, "tests", "scan", "register_cells.v")
CELL_PRIMITIVES = os.path.join(netlist.KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")


class SetupError(Exception):
    pass


def packages_first(paths):
    return [p for p in paths if p.endswith("_pkg.sv")] + [p for p in paths if not p.endswith("_pkg.sv")]


def rtl_files():
    paths = []
    for folder in ("common", "top", "carrier"):
        paths += sorted(glob.glob(os.path.join(ROOT, "rtl", folder, "*.sv")))
    if not any(path.endswith("/carrier_demod.sv") for path in paths):
        raise SetupError("rtl/carrier/carrier_demod.sv is missing")
    return packages_first(paths) + sram_models()


def sram_models():
    used = set()
    for path in glob.glob(os.path.join(ROOT, "rtl", "common", "sram_*.sv")):
        with open(path) as handle:
            used.update(word for word in handle.read().split() if word.startswith("RM_IHPSG13_"))
    models = [os.path.join(netlist.SRAM_MODELS, f"{name}.v") for name in sorted(used)]
    cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
    kinds = sorted({name.split("_")[2] for name in used})
    return [os.path.join(netlist.SRAM_MODELS, cores[kind]) for kind in kinds] + models


def netlist_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise SetupError(f"netlist {path} is missing")
    return [os.path.abspath(path) for path in paths] + [REGISTER_CELLS] + sram_models()


def libraries():
    return [CELL_PRIMITIVES, netlist.CELL_MODELS]


def read_file_list(path):
    if not os.path.isfile(path):
        raise SetupError(f"file list {path} is missing")
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                entries.append(line)
    return entries


def write_file_list(path, sources, defines=()):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        for source in sources:
            if not source.startswith("+") and not os.path.isfile(source):
                raise SetupError(f"source {source} is missing")
            handle.write(f"{source}\n")


def run(file_list, top, log, gates=False, seed=1, timeout=600, plusargs=()):
    command = [SIMULATOR, "-f", file_list, "--top", top, "--seed", str(seed), "--timeout", str(timeout),
               "--log", log, "--cache", os.path.join(BUILD, "cache")]
    for library in libraries():
        command += ["--library", library]
    if gates:
        command.append("--gates")
    command += list(plusargs)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout
