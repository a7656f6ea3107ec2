# readers of the clock-gate plan and of the tables it is weighed against

import csv
import re
import sys
from pathlib import Path

WINDOWS = ("process", "input")
PLAN_FIELDS = ["unit", "gate", "groups", "gates", "kind", "enable", "basis", "reason"]


def fail(message):
    print(f"FAIL {Path(sys.argv[0]).stem}: {message}")
    sys.exit(1)


def read_tsv(path, fields):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path}: no rows")

    # runs/power_1_2_groups.tsv names the windows' group power process_mw and input_mw
    for row in rows:
        for window in WINDOWS:
            if f"{window}_sum_mw" not in row and f"{window}_mw" in row:
                row[f"{window}_sum_mw"] = row[f"{window}_mw"]
    missing = [field for field in fields if field not in rows[0]]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    return rows


def number(row, field, path):
    try:
        return float(row[field])
    except (KeyError, TypeError, ValueError):
        name = row.get("group") or row.get("row") or f"{row.get('unit')} {row.get('gate')}"
        fail(f"{path}: {name}: {field} is not a number ({row.get(field)!r})")


def read_plan(path):
    try:
        with open(path, newline="") as handle:
            plan = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not plan or list(plan[0].keys()) != PLAN_FIELDS:
        fail(f"{path}: the header is not {','.join(PLAN_FIELDS)}")
    return plan


def wildcard(text):
    # only * is a wildcard, since group names hold brackets
    return re.escape(text).replace(r"\*", ".*")
