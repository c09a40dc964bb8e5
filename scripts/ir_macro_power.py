# Partition power of the top's workload configurations

import argparse
import json
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs")
parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("TOP_CONFIG", "PARTITION_RUN"),
                    help="a top configuration and the partition run whose power it must give each copy")
parser.add_argument("--tolerance", type=float, default=0.1, help="percent")
args = parser.parse_args()

failed = False
for config, run in args.pair:
    report = args.signoff / run / "report.json"
    try:
        stated = tomllib.loads(Path(config).read_text())["power"]["macro_mw"]["zae_channel"]
        measured = json.loads(report.read_text())["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL macro power: {config} or {report} cannot be read ({error})")
        failed = True
        continue
    if abs(stated - measured) > args.tolerance / 100 * measured:
        print(f"FAIL macro power: {config} gives each partition {stated:g} mW, but the run {run} measured "
              f"{measured:.4f} mW; update power.macro_mw.zae_channel")
        failed = True
    else:
        print(f"macro power: {config} gives each partition {stated:g} mW, as the run {run} measured ({measured:.4f} mW)")
sys.exit(1 if failed else 0)
