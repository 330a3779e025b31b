#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plan_selftest.py
# Bad and doctored inputs for the spare-cell plan
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run the spare-cell plan on doctored inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = str(Path(__file__).with_name("spare_plan.py"))
    netlist = Path(args.netlist).read_text()
    text = Path(args.def_file).read_text()
    cases = [("start database", args.netlist, args.def_file, args.spares, 0, "PLAN OK")]

    # No multiplexer left among the spares
    lines = [line for line in Path(args.spares).read_text().splitlines() if "_mux2 " not in line]
    (out / "no_mux.rpt").write_text("\n".join(lines) + "\n")
    cases.append(("spares without multiplexers", args.netlist, args.def_file, str(out / "no_mux.rpt"), 1,
                  "no free spare mux2"))

    # A netlist without the spectrum buffer's users_ready registers
    (out / "no_ready.v").write_text(netlist.replace("users_ready[", "users_rdy["))
    cases.append(("netlist without users_ready", str(out / "no_ready.v"), args.def_file, args.spares, 2, "PLAN FAIL"))

    # The bridge's write data bit 4 given a Metal5 wire, which the change
    # would have to route again
    doctored, count = re.subn(r"^(    - u_apb_bridge\.acc_wdata\\\[4\\\] .*?\n      \+ ROUTED )(Metal\d)",
                              r"\1Metal5 ( 2400000 2000 ) ( * 9000 )\n      NEW \2", text, count=1, flags=re.M)
    if count != 1:
        print(f"SELFTEST FAIL: no routed net u_apb_bridge.acc_wdata[4] in {args.def_file}")
        sys.exit(1)
    (out / "metal5.def").write_text(doctored)
    cases.append(("write data on Metal5", args.netlist, str(out / "metal5.def"), args.spares, 1,
                  "has wiring on Metal5"))

    # Every spare flop on a leaf of the pclk capture gate
    doctored, count = re.subn(r"(sg13g2_sdfrbp_1 spare_g\d+_flop \(.*?\.CLK\()(\w+)(\))",
                              r"\1clknet_leaf_0__00488_\3", netlist, flags=re.S)
    if count == 0 or "clknet_leaf_0__00488_" not in netlist:
        print(f"SELFTEST FAIL: no spare flop or no pclk leaf in {args.netlist}")
        sys.exit(1)
    (out / "pclk_spares.v").write_text(doctored)
    cases.append(("spare flops on pclk", str(out / "pclk_spares.v"), args.def_file, args.spares, 1,
                  "not clk"))

    failures = 0
    for name, net, def_file, spares, code, words in cases:
        report = out / "plan.rpt"
        report.unlink(missing_ok=True)
        command = [sys.executable, plan, "--netlist", net, "--def", def_file, "--liberty", args.liberty,
                   "--lef", args.lef, "--spares", spares, "-o", str(report)]
        result = subprocess.run(command, capture_output=True, text=True)
        seen = words in result.stdout + result.stderr or (report.exists() and words in report.read_text())
        verdict = "PASS" if result.returncode == code and seen else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: exit {result.returncode} (wanted {code}), '{words}' {'seen' if seen else 'not seen'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
