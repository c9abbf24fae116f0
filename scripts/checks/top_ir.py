"""Static drop of the routed top's supply nets with the partitions' own supply pins taken
as ideal, against the top's share of the drop limit.

It stands in for sign-off's drop check at the top, which takes each partition's current at
one node of each of its supply pins and so measures the partition's own pin metal too
(signoff/pending). Feed points come from the top's sign-off configuration, each
partition's power from the partition's recorded sign-off figures, and the limit from the
top's locked limits. A run that gives no figure fails.
"""
import argparse
import csv
import os
import subprocess
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="signoff/xsm_top.toml")
    parser.add_argument("--limits", default="signoff/xsm_top.limits.toml")
    parser.add_argument("--figures", default="runs/signoff.csv")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-scale", type=float, default=0.001)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(arguments.limits, "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
    power = {}
    with open(arguments.figures) as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[1] == "power_mw":
                power[row[0]] = float(row[2])
    if "xsm_part" not in power or "xsm_top" not in power:
        print("xsm_top ir drop: no power figure of both levels in the figures FAIL")
        return 1
    part_mw = power["xsm_part"]
    top_mw = power["xsm_top"] - 6 * part_mw
    if top_mw < 0:
        print(f"xsm_top ir drop: the top's figure {power['xsm_top']} mW is below six partitions' FAIL")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for net in arguments.nets:
        points = sources.get(net, [])
        source_file = os.path.join(arguments.out, f"{net}.sources.tcl")
        with open(source_file, "w") as handle:
            handle.write("set sources {\n")
            for layer, x, y in points:
                handle.write(f"  {{{layer} {x} {y}}}\n")
            handle.write("}\n")
        report = os.path.join(arguments.out, f"{net}.drop.rpt")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, CHECK_LEFS=" ".join(arguments.lef), CHECK_DEF=arguments.def_file,
                           CHECK_NET=net, CHECK_SOURCES=source_file, CHECK_PART_WATTS=str(part_mw / 1000.0),
                           CHECK_TOP_WATTS=str(top_mw / 1000.0),
                           CHECK_PIN_LAYER="M6", CHECK_PIN_SCALE=str(arguments.pin_scale), CHECK_VOLTS="0.7",
                           CHECK_REPORT=report, PLATFORM_DIR=arguments.platform)
        log = os.path.join(arguments.out, f"{net}.log")
        with open(log, "w") as handle:
            result = subprocess.run(arguments.timer.split() + ["scripts/checks/top_ir.tcl"], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT)
        drop = None
        if result.returncode == 0 and os.path.exists(report):
            with open(report) as handle:
                fields = handle.read().split()
            if len(fields) == 2 and fields[0] == net:
                drop = float(fields[1])
        if drop is None:
            print(f"xsm_top ir drop {net}: no figure, see {log} FAIL")
            status = 1
            continue
        verdict = "PASS" if drop <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"xsm_top ir drop {net}: {drop:.2f}% with the partitions' supply pins ideal, "
              f"{len(points)} feed points, {part_mw:.1f} mW a partition and {top_mw:.1f} mW in the top's cells "
              f"(at most {limit}%) {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
