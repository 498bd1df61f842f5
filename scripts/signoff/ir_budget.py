#!/usr/bin/env python3
import argparse
import json
import sys

# The block's share of the chip's 3% static drop, below its TopMetal2 pins.
BLOCK_SHARE_PCT = 1.0


def fail(message):
    print(f"ir_budget: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run that includes the ir check")
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {arguments.report}: {error}")

# The drop figure counts only from a run in which the ir check itself ran.
ir = report.get("checks", {}).get("ir")
if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
    fail(f"{arguments.report} holds no ir check that ran")
drop = ir.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
if not isinstance(drop, (int, float)):
    fail(f"{arguments.report} holds no ir_drop_pct figure")

for item in ir.get("items", []):
    print(f"ir_budget: {item.get('name')}: {item.get('text')}")
if drop > BLOCK_SHARE_PCT:
    fail(f"static drop {drop:.3f}% is over the block's share of {BLOCK_SHARE_PCT:.1f}%")
print(f"ir_budget: static drop {drop:.3f}% within the block's share of {BLOCK_SHARE_PCT:.1f}%")
