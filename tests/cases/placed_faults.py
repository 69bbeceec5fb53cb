#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

# Each fault is written into a copy of the placed partition, and each must be
# reported by the check named with it.
FAULTS = [
    ("placed_design", "constraint that matches nothing", r"constraint: .*not found"),
    ("placed_design", "unconstrained output", r"timing setup: .*unconstrained endpoint"),
    ("placed_design", "overlapping macros", r"overlaps"),
    ("placed_design", "open supply pins", r"is not on a net of its kind"),
    ("floorplan_targets", "macro turned to the edge", r"FAIL macro_pins_face_the_logic"),
    ("floorplan_targets", "pin off the spine edge", r"FAIL pin_side"),
    ("floorplan_targets", "utilization setting", r"FAIL utilization_setting"),
    ("floorplan_targets", "routing layers", r"FAIL routing_layers"),
    ("floorplan_targets", "unbalanced chains", r"FAIL scan_chain_balance"),
]


def faulty_def(text):
    # Turn the first egress bank to R0, so that its pins face the west edge,
    # and lay the second on top of it.
    banks = re.findall(r"^    - (\S+) fakeregfile_64x64 \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$", text, re.M)
    first, second = banks[0], banks[1]
    text = text.replace(f"    - {first[0]} fakeregfile_64x64 + FIXED ( {first[1]} {first[2]} ) {first[3]} ;",
                        f"    - {first[0]} fakeregfile_64x64 + FIXED ( {first[1]} {first[2]} ) N ;")
    text = text.replace(f"    - {second[0]} fakeregfile_64x64 + FIXED ( {second[1]} {second[2]} ) {second[3]} ;",
                        f"    - {second[0]} fakeregfile_64x64 + FIXED ( {second[1]} {int(first[2]) - 1000} ) {second[3]} ;")

    # Move desc_valid to the outer edge.
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    text = re.sub(r"(- desc_valid \+ NET desc_valid.*?\+ FIXED \( )(-?\d+) (-?\d+)( \) )N",
                  lambda m: f"{m.group(1)}{m.group(2)} {int(die.group(4)) - 42}{m.group(4)}S", text, count=1, flags=re.S)

    # Leave every VDD pin of the cells off its net.
    text = text.replace("( * VDD )", "( * VDD_OPEN )", 1)

    # Add an output port on an inner net, with no output delay.
    count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^PINS \d+ ;", f"PINS {count + 1} ;", text, count=1, flags=re.M)
    text = text.replace("END PINS", "    - spare_out + NET spare_net + DIRECTION OUTPUT + USE SIGNAL\n"
                        "      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n"
                        f"        + FIXED ( {int(die.group(3)) // 2 + 6} 42 ) N ;\nEND PINS", 1)
    net = re.search(r"^    - (\S+) \(( \S+ Y \))( \( \S+ \S+ \))+ \+ USE SIGNAL ;$", text, re.M)
    text = text.replace(net.group(0), net.group(0).replace(" + USE SIGNAL ;", " ( PIN spare_out ) + USE SIGNAL ;"), 1)
    text = text.replace("- spare_out + NET spare_net", f"- spare_out + NET {net.group(1)}", 1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Show the layout checks failing on a faulty partition.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checks = pathlib.Path(__file__).resolve().parents[2] / "checks"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    (out / "faulty.def").write_text(faulty_def(pathlib.Path(args.def_file).read_text()))
    (out / "faulty.sdc").write_text(f"source {pathlib.Path(args.sdc).resolve()}\n"
                                    "set_multicycle_path 2 -setup -to [get_pins no_such_register/D]\n")
    config = pathlib.Path(args.config).read_text()
    config = re.sub(r"CORE_UTILIZATION\s*=\s*\S+", "CORE_UTILIZATION  = 60", config)
    config = re.sub(r"MAX_ROUTING_LAYER\s*=\s*\S+", "MAX_ROUTING_LAYER     = M6", config)
    (out / "faulty_config.mk").write_text(config)
    chains = [line for line in pathlib.Path(args.chains).read_text().splitlines()]
    lengths = iter(range(100, 2000, 100))
    chains = [re.sub(r"\t\d+$", f"\t{next(lengths)}", line) if line.startswith("chain\t") else line for line in chains]
    (out / "faulty_chains.tsv").write_text("\n".join(chains) + "\n")

    runs = {
        "placed_design": [sys.executable, str(checks / "placed_design"), "--def", str(out / "faulty.def"),
                          "--views", args.views, "--sdc", str(out / "faulty.sdc")],
        "floorplan_targets": [sys.executable, str(checks / "floorplan_targets"), "--level", "adm_pipe",
                              "--def", str(out / "faulty.def"), "--views", args.views,
                              "--config", str(out / "faulty_config.mk"), "--netlist", args.netlist,
                              "--chains", str(out / "faulty_chains.tsv")],
    }
    outputs = {}
    passed = failed = 0
    for check, command in runs.items():
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        outputs[check] = run.stdout + run.stderr
        (out / f"{check}.log").write_text(outputs[check])
        if run.returncode == 1:
            passed += 1
            print(f"PASS {check} exits 1 on the faulty partition")
        else:
            failed += 1
            print(f"FAIL {check} exits {run.returncode} on the faulty partition")
    for check, fault, pattern in FAULTS:
        if re.search(pattern, outputs[check]):
            passed += 1
            print(f"PASS {check} reports {fault}")
        else:
            failed += 1
            print(f"FAIL {check} misses {fault}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
