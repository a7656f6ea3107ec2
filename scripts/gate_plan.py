#!/usr/bin/env python3
"""Expected saving of a plan of clock gates, from the power of each register group
(scripts/power_breakdown.py) and the fraction of cycles in which it loads or changes
(scripts/register_loads.py), in the processing and input windows and in continuous
operation.

usage: python3 scripts/gate_plan.py --plan PLAN.csv --power registers.tsv --units-process process_units.tsv
           --units-input input_units.tsv --loads register_loads.tsv [--rst FILE] [--groups FILE]
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from plan_table import WINDOWS, fail, number, read_plan, read_tsv, wildcard  # noqa: E402

# core cycles of a frame at the nominal bit rate, busy and idle
FRAME_CYCLES = 1354752
BUSY_CYCLES = 758881
IDLE_CYCLES = FRAME_CYCLES - BUSY_CYCLES


def continuous(process, idle):
    return (BUSY_CYCLES * process + IDLE_CYCLES * idle) / FRAME_CYCLES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--units-process", required=True)
    parser.add_argument("--units-input", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--groups")
    parser.add_argument("--tsv", help="each row's on fractions and expected saving, for scripts/gate_savings.py")
    args = parser.parse_args()

    power_fields = [f"{window}_sum_mw" for window in WINDOWS]
    power = {row["group"]: row for row in read_tsv(args.power, ["group", "unit"] + power_fields)}
    load_fields = [f"{window}_{kind}_fraction" for window in WINDOWS for kind in ("load", "change")]
    loads = {row["group"]: row for row in read_tsv(args.loads, ["group", "unit", "bits", "gated", "enables",
                                                                "load_condition"] + load_fields)}

    # an existing gate's own power, from the filter's gates, which are the only ones
    gate_count = len({row["gated"] for row in loads.values() if row["gated"] != "no"})
    if gate_count == 0:
        fail(f"{args.loads}: no gated register group, so no gate power to take")
    gate_mw = {}
    totals = {}
    for window, path in zip(WINDOWS, (args.units_process, args.units_input)):
        units = {row["row"]: row for row in read_tsv(path, ["row", "clock_network_mw", "total_mw"])}
        if "u_predict" not in units or "total" not in units:
            fail(f"{path}: no u_predict or total row")
        gate_mw[window] = number(units["u_predict"], "clock_network_mw", path) / gate_count
        totals[window] = number(units["total"], "total_mw", path)

    plan = read_plan(args.plan)

    taken = {}
    lines = []
    saving = {window: 0.0 for window in WINDOWS}
    for number_in_plan, entry in enumerate(plan, start=2):
        if entry["kind"] not in ("existing", "increment", "idle-hold") or entry["basis"] not in ("load", "change", "onehot", "idle"):
            fail(f"{args.plan} line {number_in_plan}: kind must be existing, increment or idle-hold, "
                 "basis load, change, onehot or idle")
        try:
            gates = int(entry["gates"])
        except ValueError:
            fail(f"{args.plan} line {number_in_plan}: gates is not a whole number")
        prefix = f"u_core.{entry['unit']}."
        groups = []
        for pattern in entry["groups"].split():
            wanted = re.compile(wildcard(prefix + pattern) + "$")
            found = sorted(name for name in loads if wanted.match(name))
            if not found:
                fail(f"{args.plan} line {number_in_plan}: {pattern} matches no register group of {entry['unit']}")
            groups += found
        for name in groups:
            if name in taken:
                fail(f"{args.plan} line {number_in_plan}: {name} is also under {taken[name]}")
            if loads[name]["gated"] != "no":
                fail(f"{args.plan} line {number_in_plan}: {name} is already behind {loads[name]['gated']}")
            if name not in power:
                fail(f"{args.plan} line {number_in_plan}: {name} has no power row")
            taken[name] = entry["gate"]
        # An existing enable is one load condition shared by every register under the gate,
        # which then lose their own; an array written one entry at a time has a condition
        # for each of its gates. Increment and idle-hold gates take registers that load in
        # every cycle today
        conditions = {loads[name]["load_condition"] for name in groups}
        enables = sum(int(loads[name]["enables"]) for name in groups)
        if entry["kind"] == "existing" and entry["basis"] == "onehot":
            if len(groups) != 1 or enables != gates:
                fail(f"{args.plan} line {number_in_plan}: {enables} enables in {len(groups)} groups for {gates} gates")
        elif entry["kind"] == "existing":
            if len(conditions) != 1 or any(int(loads[name]["enables"]) != 1 for name in groups):
                fail(f"{args.plan} line {number_in_plan}: the groups do not share one enable: "
                     + "; ".join(f"{name} {loads[name]['enables']} {loads[name]['load_condition']}" for name in groups))
        elif conditions != {"1'b1"}:
            fail(f"{args.plan} line {number_in_plan}: a group with an enable of its own under a new enable: "
                 + "; ".join(name for name in groups if loads[name]["load_condition"] != "1'b1"))
        bits = sum(int(loads[name]["bits"]) for name in groups)
        if bits < 8 * gates:
            fail(f"{args.plan} line {number_in_plan}: {bits} registers for {gates} gates, fewer than eight a gate")

        # How long a gate is on: load, the largest load fraction of its groups, which share
        # the enable; onehot, that fraction shared by its gates, for an array of which one
        # entry is written at a time; change, the mean fraction of cycles in which a group
        # changes, for a counter whose increment condition becomes the enable; idle, all of
        # a window in which any group changes, and none of one in which none does
        line = {"entry": entry, "bits": bits, "groups": len(groups)}
        for window in WINDOWS:
            group_power = sum(number(power[name], f"{window}_sum_mw", args.power) for name in groups)
            basis = "change" if entry["basis"] in ("change", "idle") else "load"
            fractions = [number(loads[name], f"{window}_{basis}_fraction", args.loads) for name in groups]
            if entry["basis"] == "load":
                on = max(fractions)
            elif entry["basis"] == "onehot":
                on = max(fractions) / gates
            elif entry["basis"] == "change":
                on = sum(fractions) / len(fractions)
            else:
                on = 1.0 if max(fractions) > 0 else 0.0
            line[f"{window}_power"] = group_power
            line[f"{window}_on"] = on
            line[f"{window}_saving"] = (1.0 - on) * group_power - gates * gate_mw[window]
            saving[window] += line[f"{window}_saving"]
        lines.append(line)

    print(f"gate power {gate_mw['process'] * 1000:.2f} uW (processing) and {gate_mw['input'] * 1000:.2f} uW (input), "
          f"from the {gate_count} gates of the filter")
    header = f"{'unit':12s} {'gate':22s} {'regs':>5s} {'gates':>5s} {'kind':9s} " \
             f"{'on proc':>7s} {'on in':>7s} {'P proc':>7s} {'P in':>7s} {'S proc':>7s} {'S in':>7s}"
    print(header)
    for line in lines:
        entry = line["entry"]
        print(f"{entry['unit']:12s} {entry['gate']:22s} {line['bits']:5d} {int(entry['gates']):5d} {entry['kind']:9s} "
              f"{line['process_on']:7.3f} {line['input_on']:7.3f} {line['process_power']:7.3f} {line['input_power']:7.3f} "
              f"{line['process_saving']:7.3f} {line['input_saving']:7.3f}")
    before = continuous(totals["process"], totals["input"])
    after = continuous(totals["process"] - saving["process"], totals["input"] - saving["input"])
    print(f"saving {saving['process']:.3f} mW of {totals['process']:.3f} mW (processing), "
          f"{saving['input']:.3f} mW of {totals['input']:.3f} mW (input)")
    print(f"continuous operation {before:.3f} mW before, {after:.3f} mW expected, "
          f"{100.0 * (before - after) / before:.1f}% less")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tgate\tgates\tprocess_on\tinput_on\tprocess_saving_mw\tinput_saving_mw\n")
            for line in lines:
                entry = line["entry"]
                handle.write(f"{entry['unit']}\t{entry['gate']}\t{entry['gates']}\t{line['process_on']:.4f}\t"
                             f"{line['input_on']:.4f}\t{line['process_saving']:.4f}\t{line['input_saving']:.4f}\n")

    if args.rst:
        rows = []
        for line in lines:
            entry = line["entry"]
            plural = "group" if line["groups"] == 1 else "groups"
            enable = entry["enable"]
            if entry["kind"] == "idle-hold":
                enable += f" (new idle-hold enable: {entry['reason']})"
            rows.append([entry["unit"], entry["gate"], f"{line['bits']:,} ({line['groups']} {plural})", entry["gates"],
                         enable, f"{line['process_on']:.3f}", f"{line['input_on']:.3f}",
                         f"{line['process_saving']:.2f}", f"{line['input_saving']:.2f}"])
        rows.append(["total", "", f"{sum(line['bits'] for line in lines):,}",
                     str(sum(int(line['entry']['gates']) for line in lines)), "", "", "",
                     f"{saving['process']:.2f}", f"{saving['input']:.2f}"])
        titles = ["Unit", "Gate", "Registers", "Gates", "Enable", "On, processing", "On, input",
                  "Saving, processing (mW)", "Saving, input (mW)"]
        with open(args.rst, "w") as handle:
            handle.write(".. generated by scripts/gate_plan.py\n\n.. list-table::\n   :header-rows: 1\n\n")
            for row in [titles] + rows:
                handle.write("   * - " + "\n     - ".join(cell if cell else " " for cell in row) + "\n")
            handle.write(f"\nExpected continuous-operation power {after:.2f} mW against {before:.2f} mW, "
                         f"{100.0 * (before - after) / before:.1f}% less.\n")


    # every register group with its power and the fractions of cycles in which it loads and changes
    if args.groups:
        columns = ["unit", "group", "bits", "enables", "gated"]
        fractions = [f"{window}_{kind}_fraction" for window in ("run",) + WINDOWS for kind in ("load", "change")]
        with open(args.groups, "w") as handle:
            handle.write(f"# generated by scripts/gate_plan.py from {Path(args.loads).name} and {Path(args.power).name}\n")
            handle.write("\t".join(columns + fractions + [f"{window}_mw" for window in WINDOWS] + ["gate"]) + "\n")
            for name in sorted(loads, key=lambda name: (loads[name]["unit"], name)):
                row = loads[name]
                values = [row[column] for column in columns] + [row.get(field, "") for field in fractions]
                values += [power[name][f"{window}_sum_mw"] if name in power else "" for window in WINDOWS]
                handle.write("\t".join(values + [taken.get(name, "")]) + "\n")


if __name__ == "__main__":
    main()
