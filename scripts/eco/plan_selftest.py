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


def run(plan, args, netlist, def_file, spares, out):
    command = [sys.executable, plan, "--netlist", netlist, "--def", def_file, "--liberty", args.liberty,
               "--spares", spares, "-o", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the spare-cell plan on doctored inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = str(Path(__file__).with_name("spare_plan.py"))
    failures = 0

    # The four write-data ports given a Metal4 stub each: the plan must then
    # find no blocker.
    text = Path(args.def_file).read_text()
    reachable = text
    for bit in range(8, 12):
        pattern = rf"^(    - apb_pwdata\[{bit}\] \( PIN apb_pwdata\[{bit}\] \)) \+ USE SIGNAL ;$"
        reachable, count = re.subn(pattern, r"\1 + USE SIGNAL\n      + ROUTED Metal4 ( 2400000 2000 ) ( * 9000 ) ;", reachable, flags=re.M)
        if count != 1:
            print(f"SELFTEST FAIL: apb_pwdata[{bit}] is not a bare pin in {args.def_file}")
            sys.exit(1)
    (out / "reachable.def").write_text(reachable)
    cases = [
        ("start database", args.netlist, args.def_file, args.spares, 1, "PLAN BLOCKED"),
        ("ports reachable on Metal4", args.netlist, str(out / "reachable.def"), args.spares, 0, "PLAN OK"),
    ]

    # No multiplexer left among the spares
    lines = [line for line in Path(args.spares).read_text().splitlines() if "_mux2 " not in line]
    (out / "no_mux.rpt").write_text("\n".join(lines) + "\n")
    cases.append(("spares without multiplexers", args.netlist, str(out / "reachable.def"), str(out / "no_mux.rpt"), 1, "no free spare mux2"))

    # A netlist without the register file's users_ready registers
    netlist = Path(args.netlist).read_text()
    broken = re.sub(r"users_ready\[", "users_rdy[", netlist)
    (out / "broken.v").write_text(broken)
    cases.append(("netlist without users_ready", str(out / "broken.v"), args.def_file, args.spares, 2, "PLAN FAIL"))

    for name, net, def_file, spares, code, words in cases:
        got, text = run(plan, args, net, def_file, spares, out / "plan.rpt")
        report = (out / "plan.rpt").read_text() if (out / "plan.rpt").exists() else ""
        seen = words in text or words in report
        verdict = "PASS" if got == code and seen else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: exit {got} (wanted {code}), '{words}' {'seen' if seen else 'not seen'}")
        (out / "plan.rpt").unlink(missing_ok=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
