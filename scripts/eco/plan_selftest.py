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


def stop(text):
    print(f"SELFTEST FAIL: {text}")
    sys.exit(1)


def doctor(text, pattern, replacement, what, flags=0):
    result, count = re.subn(pattern, replacement, text, flags=flags)
    if count == 0:
        stop(f"nothing to doctor for {what}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the spare-cell plan on doctored inputs")
    parser.add_argument("--change", required=True, help="the top's planning case")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--part-change", required=True, help="the partition's planning case")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plan = str(Path(__file__).with_name("spare_plan.py"))
    for path in (args.change, args.netlist, args.def_file, args.spares, args.part_change, args.part_netlist,
                 args.part_def, args.part_spares, args.lef):
        if not Path(path).is_file():
            stop(f"no file {path}")
    netlist = Path(args.netlist).read_text()
    change = Path(args.change).read_text()
    spares = Path(args.spares).read_text()
    top = {"change": args.change, "netlist": args.netlist, "def": args.def_file, "spares": args.spares, "lef": args.lef}
    part = {"change": args.part_change, "netlist": args.part_netlist, "def": args.part_def,
            "spares": args.part_spares, "lef": args.lef}
    cases = [("top's planning case", top, 0, "PLAN OK"),
             ("partition's planning case", part, 0, "PLAN OK")]

    def case(name, file_name, text, key, code, words):
        path = out / file_name
        path.write_text(text)
        cases.append((name, {**top, key: str(path)}, code, words))

    # Spares: no multiplexer left
    case("spares without multiplexers", "no_mux.rpt",
         "\n".join(line for line in spares.splitlines() if "_mux2 " not in line) + "\n",
         "spares", 1, "no free spare mux2")

    # Netlist: a register that the change names is gone
    case("netlist without core_rdata", "no_rdata.v", netlist.replace("u_apb_bridge.core_rdata[", "u_apb_bridge.core_rdt["),
         "netlist", 2, "PLAN FAIL")

    # Layers: hold_write loses acc_write's D, and a Metal5 wire on it must
    # stop the redraw
    text = Path(args.def_file).read_text()
    case("redrawn net on Metal5", "metal5.def",
         doctor(text, r"^(    - u_apb_bridge\.hold_write .*?\n      \+ ROUTED )(Metal\d)",
                r"\1Metal5 ( 2400000 2000 ) ( * 9000 )\n      NEW \2", "hold_write's wires", re.M),
         "def", 1, "has wiring on Metal5")

    # Unread pin: the diode of apb_paddr[0] taken off its net
    case("unread input without its diode", "no_diode.v",
         doctor(netlist, r"(sg13g2_antennanp\s+\S+\s*\(\s*\.A\()apb_paddr\[0\](\))", r"\1\2", "the diode of apb_paddr[0]"),
         "netlist", 1, "apb_paddr[0] ends at its TopMetal1 pin")

    # Clock: every pclk spare flop moved onto a clk leaf, and every clk
    # spare flop onto a leaf of the SCRATCH gate
    pclk_flops = [line.split()[0] for line in spares.splitlines() if "_flop " in line and line.split()[-1] == "pclk"]
    clk_flops = [line.split()[0] for line in spares.splitlines() if "_flop " in line and line.split()[-1] == "clk"]
    if not pclk_flops or not clk_flops:
        stop(f"{args.spares} lists no spare flop of pclk or of clk")
    clk_leaf = re.search(re.escape(clk_flops[0]) + r"\s*\(.*?\.CLK\((\S+?)\s*\)", netlist, re.S).group(1)
    gated_leaf = re.search(r"u_regs\.scratch\[0\]\S*\s*\(.*?\.CLK\((\S+?)\s*\)", netlist, re.S)
    if gated_leaf is None:
        stop(f"no SCRATCH register in {args.netlist}")
    text = netlist
    for flop in pclk_flops:
        text = doctor(text, r"(" + re.escape(flop) + r"\s*\(.*?\.CLK\()\S+?(\s*\))", r"\g<1>" + clk_leaf + r"\2",
                      f"the clock of {flop}", re.S)
    case("pclk spare flops on clk", "pclk_on_clk.v", text, "netlist", 1, "no free spare flop on an ungated leaf of pclk")
    text = netlist
    for flop in clk_flops:
        text = doctor(text, r"(" + re.escape(flop) + r"\s*\(.*?\.CLK\()\S+?(\s*\))",
                      r"\g<1>" + gated_leaf.group(1) + r"\2", f"the clock of {flop}", re.S)
    case("clk spare flops behind a clock gate", "gated.v", text, "netlist", 1,
         "no free spare flop on an ungated leaf of clk")

    # Enable: the pclk register's multiplexer selected by another net
    case("gated register without its enable", "no_enable.toml",
         doctor(change, r'(S = )"hold_enable"', r'\1"write_n"', "the hold multiplexer's select"),
         "change", 1, "has no load multiplexer on that enable")

    # Function: the read term takes the flop's inverted output
    case("read term of the wrong polarity", "polarity.toml",
         doctor(change, r'(A2 = "u_regs\.align_check/)Q(")', r"\1Q_N\2", "the read term's flop input"),
         "change", 1, "differs from its description")

    # Pins: a move of a clock pin
    case("clock pin moved", "clock_pin.toml",
         change + '\n[[move]]\nregister = "u_apb_bridge.core_err"\npin = "CLK"\nnet = "hold_write"\n',
         "change", 1, "/CLK would be rewired")

    # Fanout: three more loads on the inverted access write
    extra = "".join(f'\n[[cell]]\nname = "extra load {index}"\nkind = "nand2"\npins = {{ A = "write_n", B = "write_n" }}\n'
                    for index in range(3))
    case("write strobe over its fanout", "fanout.toml", change + extra, "change", 1, "pins, over 8")

    # Antenna: every gate area a tenth of the kit's
    lef = Path(args.lef).read_text()
    case("gates a tenth of their area", "small_gates.lef",
         doctor(lef, r"(ANTENNAGATEAREA\s+)([\d.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) / 10:.5f}",
                "the gate areas"),
         "lef", 1, "antenna estimate of")

    # Antenna stages: the partition's spares with no buffer or multiplexer
    # and one inverting cell in each group, so no wire that needs a stage
    # can be split. The change's own nor2 takes the one nor2 kept.
    part_spares = []
    nor2_kept = False
    for line in Path(args.part_spares).read_text().splitlines():
        found = re.match(r"(spare_g\d+_(\w+?)(?:_[ab])?)\s", line)
        if found and found.group(2) == "nor2" and not nor2_kept:
            nor2_kept = True
        elif found and (found.group(2) in ("buf", "mux2", "aoi21", "nor2") or found.group(1).endswith("_inv_b")):
            continue
        part_spares.append(line)
    if len(part_spares) == len(Path(args.part_spares).read_text().splitlines()):
        stop(f"nothing to doctor for the stages of {args.part_spares}")
    path = out / "no_stage.rpt"
    path.write_text("\n".join(part_spares) + "\n")
    cases.append(("partition without free stages", {**part, "spares": str(path)}, 1, "antenna estimate of"))

    failures = 0
    for name, inputs, code, words in cases:
        report = out / "plan.rpt"
        report.unlink(missing_ok=True)
        command = [sys.executable, plan, "--change", inputs["change"], "--netlist", inputs["netlist"],
                   "--def", inputs["def"], "--liberty", args.liberty, "--spares", inputs["spares"],
                   "--lef", inputs["lef"], "--tech-lef", args.tech_lef, "--rules", args.rules, "-o", str(report)]
        result = subprocess.run(command, capture_output=True, text=True)
        seen = words in result.stdout + result.stderr or (report.exists() and words in report.read_text())
        verdict = "PASS" if result.returncode == code and seen else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name}: exit {result.returncode} (wanted {code}), '{words}' {'seen' if seen else 'not seen'}")
    if failures:
        print(f"SELFTEST FAIL: {failures} of {len(cases)} cases ended otherwise than they must")
    else:
        print(f"SELFTEST PASS: {len(cases)} cases, each rule failing on its doctored input")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
