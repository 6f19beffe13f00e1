import os
import subprocess

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CELL_VERILOG = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_VERILOG = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def script(name):
    return os.path.join(SCRIPTS, name)


def sram_models():
    cores = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return [os.path.join(SRAM_VERILOG, name) for name in cores + [cell + ".v" for cell in SRAMS]]


# Cell models written from the Liberty functions have flops with nonblocking assignments, so a
# flop behind a deeper clock branch never takes the new value of its neighbour in the same edge.
# The Liberty reader leaves out the integrated clock gate, whose model is our own.
def cell_models(out_dir, kind="liberty"):
    if kind == "kit":
        return [os.path.join(CELL_VERILOG, "sg13g2_udp.v"), os.path.join(CELL_VERILOG, "sg13g2_stdcell.v")]
    models = os.path.join(out_dir, "cells.v")
    if not os.path.isfile(CELL_LIBERTY):
        raise SystemExit(f"FAIL cell models: {CELL_LIBERTY} is missing")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {models}"],
                   check=True)
    return [models, script("clock_gate_model.v")]


def write_list(path, files):
    for name in files:
        if not os.path.isfile(name):
            raise SystemExit(f"FAIL file list: {name} is missing")
    with open(path, "w") as listing:
        listing.write("\n".join(os.path.abspath(name) for name in files) + "\n")
