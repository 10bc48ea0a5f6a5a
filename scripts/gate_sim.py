import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CELL_DIR = KIT / "sg13g2_stdcell/verilog"
SRAM_DIR = KIT / "sg13g2_sram/verilog"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CHANNEL_NETLIST = ROOT / "build/sfc_channel/6_final.v"
TOP_NETLIST = ROOT / "build/ramus_sfc/6_final.v"
STORAGE_OUTPUTS = 21


class SimError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise SimError(f"missing file {path}")
    return path


# A copy of the kit's models under build/sim gives every flop and latch output 0.1 ns. With zero
# delays, a flop behind a deeper clock tree samples the new value of a flop on a shallower branch.
def cell_models(out_dir):
    text = need(CELL_DIR / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count != STORAGE_OUTPUTS:
        raise SimError(f"{count} flop and latch outputs in sg13g2_stdcell.v, not {STORAGE_OUTPUTS}")
    out_dir.mkdir(parents=True, exist_ok=True)
    cells = out_dir / "sg13g2_stdcell_q.v"
    cells.write_text(text)
    return [need(CELL_DIR / "sg13g2_udp.v"), cells, need(SRAM_DIR / f"{BANK}.v"),
            need(SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def compile_bench(bench, netlists, top, out_dir, defines=(), parameters=()):
    sources = [need(bench)] + cell_models(out_dir / "lib") + [need(n) for n in netlists]
    image = out_dir / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    command += [f"-D{d}" for d in defines] + [f"-P{top}.{p}" for p in parameters]
    command += [str(s) for s in sources]
    log = out_dir / "compile.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        lines = [line for line in log.read_text().splitlines() if "sorry: ifnone" not in line]
        raise SimError(f"iverilog failed, see {log}\n" + "\n".join(lines[-10:]))
    return image


def run_bench(image, out_dir, plusargs=(), timeout=1200):
    log = out_dir / "sim.log"
    command = ["vvp", "-n", str(image)] + [f"+{p}" for p in plusargs]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"vvp ran over {timeout} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "BENCH END" not in text:
        raise SimError(f"vvp did not finish cleanly (exit {result.returncode}), see {log}")
    return text


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)
