#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

from scan_shift import SCAN_FLOP, read_netlist, trace

CHAIN = 2
POSITION = 100
EDITS = {
    "scan-cut": "sfc_channel with the SCD of the 100th flop of chain 2 tied low",
    "scan-stuck": "sfc_channel with the RESET_B of the 100th flop of chain 2 tied low",
    "reset-cut": "ramus_sfc with the Q of the core reset's last stage left open",
}


def rewire(text, instance, pin, value):
    head = re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s+\(", text, flags=re.M)
    if head is None:
        sys.exit(f"instance {instance} not found")
    end = text.index(");", head.end())
    statement = text[head.start():end]
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"{instance} has {count} pins {pin}")
    return text[:head.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="writes a bad netlist for the gate-level checks")
    parser.add_argument("edit", choices=EDITS,
                        help="; ".join(f"{name}: {text}" for name, text in EDITS.items()))
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    if args.edit == "reset-cut":
        top = read_netlist(args.netlist)["ramus_sfc"]
        names = [name for cell, name, _ in top.instances
                 if SCAN_FLOP.match(cell) and name.startswith("u_clock_reset.core_delay[1]$")]
        if len(names) != 1:
            sys.exit(f"{len(names)} flops of u_clock_reset.core_delay[1] in {args.netlist}")
        instance, pin, value = names[0], "Q", ""
    else:
        channel = read_netlist(args.netlist)["sfc_channel"]
        flops = trace(channel, f"scan_in[{CHAIN}]", f"scan_out[{CHAIN}]", {}, f"chain {CHAIN}")[3]
        instance = flops[POSITION - 1]
        pin = "SCD" if args.edit == "scan-cut" else "RESET_B"
        value = "1'b0"

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(rewire(text, instance, pin, value))
    print(f"{args.out}: {instance} {pin} set to '{value}'")


if __name__ == "__main__":
    main()
